Tile run tile_route_10: release 1.1's tile from synthesis
=========================================================

The tile of release 1.1 (commit 5bf7bfc and later: the LLR slices cleared
without ``llr_valid``) was built from synthesis to views by ``make
tile-final tile-views`` on eight threads (CPUs 0 to 7) with the flow of
release 1.0, in 68 min 22 s (largest process 12.6 GB, the detailed route,
which took 28 min 51 s). The tools are OpenROAD 26Q2, Yosys 0.69+post and
signoff 1.6d.

=====================================  ===================================
Reading                                Figure
=====================================  ===================================
synthesized cells (sign-off)           34,940 (1.0: 34,391)
global route, after repair (flow)      setup -0.82 ps, hold +13.74 ps
after Vt recovery (flow)               setup +15.01 ps, hold +7.57 ps
sign-off                               ``SIGNOFF PASS srq_tile: 28 passed``
sign-off figures                       8,930.2 um2, 20.132 mW, setup +15.0 ps, hold +7.9 ps
``make scan-shift-tile``               SCAN SHIFT PASS, 4 chains
``make clock-tree-tile``               **CLOCK TREE FAIL**: 60.6 and 60.4 ps at TT
=====================================  ===================================

The clock-tree check holds every tree pin to 60 ps at TT. Two inputs of
the record gate's first-level buffers failed::

  TC func: slew over limit 60.6 ps at clkbuf_4_7_0_param_file.g_record\[0\].gate.gated_clk/A
  TC func: slew over limit 60.4 ps at clkbuf_4_6_0_param_file.g_record\[0\].gate.gated_clk/A

Both hang on ``clknet_0_param_file.g_record[0].gate.gated_clk``, which
the clock stage's rule had already made a BUFx16f (more than eight buffer
loads). It drives 16 BUFx12 spread from x = 14.3 to 47.0 um and y = 23.2 to
52.9 um, and it stands near their centre (31.0, 39.4 um), so the slew is
the driver's against the net's load and not a poorly placed root. Sign-off
reads its own clock slew figure at the register clock pins and passed.

Fix: a tree buffer that drives more than twelve buffers becomes a BUFx24
(``flow/srq_tile/clock.tcl``). The tile runs again from its clock stage
with it (tile_route_11).

tile_route_11
-------------

The same tile from its clock stage with the BUFx24 rule (commit ff37e29),
on eight threads (CPUs 7 to 14, shared with the top's run), in a build
folder of its own. The record gate's first-level buffers are now behind a
BUFx24, and ``make clock-tree-tile`` passes::

  TC func  6287 pins  worst slew 43.9 ps (limit 60)  insertion 204.9 to 251.1 ps  PASS
  TC func: worst slew 43.9 ps at clkbuf_4_10_0_param_file.g_record\[6\].gate.gated_clk/A

=====================================  ===================  ===================
Reading                                tile_route_10        tile_route_11
=====================================  ===================  ===================
global route, after repair (flow)      -0.82 / +13.74 ps    -2.53 / +15.25 ps
after Vt recovery, setup (flow)        +15.01 ps            +15.7 ps
sign-off setup, hold                   +15.0 / +7.9 ps      +15.0 / +7.4 ps
sign-off power, cell area              20.132 mW, 5,513.2   20.155 mW, 5,510.7
clock tree, worst slew at TT           60.6 ps (FAIL)       43.9 ps (PASS)
=====================================  ===================  ===================

Sign-off ran on it from a copy of ``signoff/srq_tile.toml`` with the
files pointed at that folder: every check of the design passed (27,
routing, DRC, LVS, equivalence, slack, IR, bench, gate-level simulation,
mutants and coverage among them). Two failed on the copy itself and not on
the tile: ``faults``, whose fault builds write into ``build/srq_tile`` while
the copy read the other folder, and ``record``, which found no row for the
copy's name. This is a probe, not the release's sign-off.

Release sign-off
----------------

tile_route_11 is release 1.1's tile. Its folder became ``build/srq_tile``,
where every stage key of commit 0ac431b matched its own (the tile's inputs
are unchanged since ff37e29), and the tile's checks then ran there on CPUs
12 to 14 beside the top's run (``make signoff-tile scan-shift-tile
clock-tree-tile tile-vt-mix fourstate``). All passed::

  SIGNOFF PASS srq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
  figures: synth_cells=34940 die_area_um2=8930.2 cell_area_um2=5510.7 power_mw=20.155 setup_slack_ns=0.015001 hold_slack_ns=0.007425
  SCAN SHIFT PASS srq_tile (22 s)
  CLOCK TREE PASS srq_tile
  PASS srq_tile after recovery: SLVT 10.83% (at most 28%), RVT 85.48% (at least 30%)
  FOURSTATE PASS srq_tile
  FOURSTATE PASS srq_top

=====================================  ===================================
Reading (tile_route_11, in build)      Figure
=====================================  ===================================
sign-off setup, hold                   +15.0 ps, +7.4 ps
Vt mix before recovery                 SLVT 13.6%, RVT 79.6%
Vt mix after recovery                  SLVT 10.8%, RVT 85.5%
TT leakage before, after recovery      71.56 uW, 60.23 uW
clock tree, worst slew                 50.8 ps SS, 43.9 ps TT, 42.1 ps FF
=====================================  ===================================

The release bars ran on it with ``signoff run signoff/srq_tile.toml --release`` on CPUs 12 to 14 beside the top's run (18 min 49 s, peak 8.1 GB)::

  SIGNOFF PASS srq_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

Output: ``runs/signoff_srq_tile_release_1.1.txt``.
