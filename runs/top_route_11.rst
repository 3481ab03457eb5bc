Top run top_route_11: release 1.1's top with the north chains reversed
======================================================================

The top of release 1.1 at commit 0ac431b was built by ``make
srq_top-synth`` through ``srq_top-views`` on twelve threads (CPUs 0 to
11), on the tile of tile_route_11 (``tile_route_10.rst``), which passed its
own sign-off in the same build folder. It started at 01:31 and its ECO
stage ended at 05:09. The tools are OpenROAD 26Q2, Yosys 0.69+post and
signoff 1.6d.

Against top_route_10, the only design change is the join of the tile
chains: the north half-columns now run from row 7 down to row 4
(``rtl/srq_top.sv``), so every chain ends at row 3 or row 4 and the long
leg of a north chain is its input (*Design review*, SC-1 to SC-6).

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Stage (flow's reading)
     - top_route_11
     - top_route_10
   * - synthesized cells (flow's count)
     - 52,518
     - 52,518
   * - placement, ideal clocks
     - setup +0.16 ps (30.1 min)
     - +0.04 ps (38.7 min)
   * - clock tree, after repair
     - setup -40.29 ps, hold +5.17 ps
     - -54.92 ps, -8.81 ps
   * - global route, after repair
     - setup -55.03 ps, 371 hold buffers, overflow 0
     - -49.85 ps, 444 hold buffers
   * - route
     - 48.4 min, peak 35.4 GB, 0 violations
     - 52.6 min, 35.4 GB
   * - final, before the ECO
     - setup -52.00 ps, hold -13.33 ps
     - -51.58 ps, -29.79 ps
   * - ECO swaps
     - 206 cells faster, setup -26.6 ps
     - 167 cells, -51.6 ps
   * - ECO clock-pin step
     - 19 registers, 21 buffers, setup -4.62 ps
     - 22 buffers, -51.58 ps
   * - ECO hold repair to 15 ps
     - 58 hold buffers, hold +12.48 ps
     - +15.00 ps
   * - ECO route
     - every signal net, 52 min
     - 45 min
   * - swaps after the ECO route
     - 78 cells faster, setup -0.67 ps, hold +11.59 ps
     - setup -39.1 ps, hold +5.4 ps
   * - Vt recovery
     - setup -0.9 ps at its worst round, hold +11.5 ps; final report -0.67 ps
     - n/r

n/r: not read.

The ports at global route
-------------------------

``report_checks`` on the globally routed database (func, SS, estimated
parasitics) gave every scan output at least +120 ps, where top_route_10
failed three by up to 39.1 ps after its ECO. The north chains' inputs, now
the long legs, meet by +40.5 ps at worst, and the LLR outputs by +78.9 ps::

  scan_out[15] (output)                             1785.77 1665.72  120.04 (MET)
  scan_out[7] (output)                              1785.77 1613.23  172.54 (MET)
  g_column[1].g_row[7].tile/scan_in[2] (srq_tile)   1509.73 1469.21   40.52 (MET)
  g_column[0].g_row[7].tile/scan_in[0] (srq_tile)   1478.47 1430.65   47.83 (MET)
  llr_valid[12] (output)                            1334.59 1255.73   78.86 (MET)

The input leg of ``scan_in[4]`` runs through six repeaters (413 ps) to
the row 7 tile, whose view gives a setup of +50.3 ps at its ``scan_in``
pins against its own clock pin (515.2 ps). Hold on the scan inputs is met
by +6.8 ps at least, at the south tile of the east column. The global
route had no overflow. The worst setup endpoints there were all registers
of the M-step and statistics update (``moment_full10[43]`` at -55.25 ps),
which the ECO's clock-pin step then took from -26.6 to -4.62 ps.

Sign-off
--------

``make signoff-top`` started at 05:10 on CPUs 12 to 14, beside the views,
the hand-off and the checks below. Every check that had reported at
landing passed but slack, which is open on one endpoint (``signoff/pending``
row ``srq_top:slack``)::

  PASS  equiv        6 of 6 items passed, 550 s
  PASS  lvs          7 of 7 items passed, 705 s
  OPEN  slack        35 of 36 items passed, 925 s
  PASS  bench        16 of 16 items passed, 1973 s
  PASS  ir           2 of 2 items passed, 2872 s
  PASS  routing      6 of 6 items passed, 3406 s
  PASS  gatesim      24 of 24 items passed, 3700 s
  PASS  mutants      2 of 2 items passed, 5373 s

drc, goals, faults, levels and record had not ended at landing. Hold at SS
and FF passed in the slack check.

The one failing endpoint::

  setup/func/SS: -0.000669 ns, update_seq.mstep.moment_pair[1][1]$_DFF_P_/QN to update_seq.mstep.moment_full10[42]$_DFF_P_/D; 1 of 18574 endpoints miss

Its launch flop is an SDFHx4 in SLVT and its cells are mostly SLVT, so
the swaps after the ECO route had nothing left to give (``swap round 1: 0
cells on 31 paths made faster``). The clock-pin step had found no buffer
or net that fitted at its capture register (``no clock delay at
update_seq.mstep.moment_full10[42]$_DFF_P_/CLK: setup 5.3 ps, room 49.2
ps``) and had moved the launch of ``moment_pair[1][2]`` earlier instead,
which left ``moment_pair[1][1]`` as the worst launch once the route was
extracted. The candidate fix is the same move for ``moment_pair[1][1]``,
its clock taken earlier on the routed database as a scripted ECO, followed
by the same sign-off. It has not run.

Checks of the same results
--------------------------

``srq_top-views`` first stopped on ``ahb_hburst[2] fabric_clk setup_rising
rise is missing at some points of the grid``: the unread AHB burst and
protection inputs drive nothing, and their slack was read at some slews and
not at others. The writer now leaves out inputs that drive nothing
(0655837), and the three views were written again, one corner a session.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``make handoff``
     - HANDOFF PASS at both levels
   * - ``make scan-shift-top``
     - SCAN SHIFT PASS, 20 chains (218 s), each in the tile order of
       ``tests/cases/scan_order_top.txt``
   * - ``make scan-order-fault-top``
     - passes: with the order of release 1.0 the script refuses chains 4 to
       7 and 12 to 15 (``SCAN SHIFT FAIL srq_top``)
   * - ``make clock-tree-top``
     - CLOCK TREE PASS
   * - ``make flat-timing``
     - fails, see below; the TT and FF port-arcs sessions had not ended at
       landing

Flat timing reads func setup at SS as -0.67 ps at the same endpoint as
sign-off, and hold +19.3 ps at SS and +11.6 ps at FF. In shift, with the
SE pins free, ``scan_en`` meets every SE pin against its own clock's
budget (setup +174.2 ps at SS, +1,037.9 ps at FF), but the path group of
the AHB crossing's ``set_max_delay`` of 941 ps also takes the enable's
fabric-clock input delay into the SE pins of ``core_regs.held_*``::

  core_regs.held_wdata[21]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)  871.97 3046.06 -2174.09 (VIOLATED)

That bound is meant for the crossing's data, not for the enable, which has
half the shift period from each clock. The constraints must keep it off
``scan_en`` before this figure can pass.

The top's views against flat timing at SS (``scripts/view_arcs.py`` on
``srq_top_WC.lib`` and the SS port-arcs log): 12,144 arcs compared at 765
ports. The 32 arcs of the eight unread inputs are in flat timing's log and
not in the view, so the check fails. Every other arc reads worse in the
view than in flat timing, the closest by 1.78 ps (``scan_en`` setup of
``core_clk``). The port-arcs session must leave out inputs that drive
nothing, as the writer now does.

Files: ``srq_top_route_11.png`` is the routed top.
