make signoff 4: both levels from synthesis at commit a51e74f
=============================================================

``make signoff`` of commit a51e74f, in one invocation, on a fresh clone with
an empty build folder: the tile (tile_route_5) on eight threads on CPUs 0
to 7, the top (top_route_4) on twelve threads on CPUs 0 to 11, then the
checks three at a time on CPUs 0 to 11. It started at 03:58 and the tile's
views were written at 04:55; the top's route ended at 06:25, its ECO at
07:26, and the checks started at 07:29. The command ended at 08:11 with exit status 2
after 4 h 16 min (peak 35.5 GB, in the top's route). The tile signs off. The
top does not: it fails routing, DRC, LVS, the equivalence check and the RTL
comparison, and misses hold at FF and slew on three pins, each with its
cause below. ``runs/signoff.csv`` comes from this run's ``--record``, and
``runs/signoff_srq_tile.txt`` and ``runs/signoff_srq_top.txt`` are its two
sign-off outputs without the lock check's line.

Sign-off's lock check read N/A in both runs, because the clone did not stand
where the locked limits are found, and its record check is N/A with
``--record``.

A fault of this work, not of the run: at 05:56 a ``make tile-vt-mix`` in
the main checkout, pointed at this run's tile folder with another thread
count, found the tile's stage keys changed by that count and rebuilt the
tile from synthesis to global route in the run's folder. It was stopped in
detailed route at 06:26. The tile's final database, GDS, netlist, SPEF and
views were not touched (their dates stay 04:41 to 04:53, before the top read
them), and its synthesized netlist came out byte-identical, but the tile's
intermediate databases and stage logs are from that second build. The
tile's stage figures below come from the run's own console log.

srq_tile (tile_route_5)
-----------------------

Built with the bit-order pin plan. ``SIGNOFF PASS srq_tile: 27 passed``
(``runs/signoff_srq_tile.txt``).

=============================================  ===================================
Figure                                         tile_route_5
=============================================  ===================================
setup at SS (sign-off)                         +14.9 ps
hold (sign-off)                                +12.9 ps
setup at SS before the final stage's swaps     -3.39 ps (flow, ``6_finish.rpt``)
final stage                                    32 cells faster, then 2,967 to RVT, 701 put back
cells (synthesized), die                       34,391, 8,930.2 um2
cell area, power at TT                         5,455.1 um2, 20.12 mW
clock tree (``make clock-tree-tile``)          CLOCK TREE PASS
scan shift (``make scan-shift-tile``)          SCAN SHIFT PASS, 4 chains
Vt mix before recovery                         SLVT 15.3%, LVT 7.2%, RVT 77.5%; 78.02 uW at TT
Vt mix after recovery                          SLVT 12.7%, LVT 4.2%, RVT 83.1%; 67.11 uW at TT
=============================================  ===================================

The Vt figures were read by ``flow/lib/vt_mix.tcl`` of commit fca0988 on
this run's ``6_1_fill.odb`` (before the final stage's swaps and recovery)
and ``6_final.odb``, in a session of its own, after the run's tile stages.

srq_top (top_route_4)
---------------------

The top was built on the new tile views (320 ps slew limit at the tile
pins, derated checks) and without the flow's hold margins.

=============================================  ===================================
Stage (flow's reading)                         Figure
=============================================  ===================================
synthesis                                      50,281 cells
placement                                      setup +2.08 ps (ideal clocks, ``3_detailed_place.rpt``)
clock tree                                     setup +19.92 ps, hold -50.22 ps
route                                          0 violations, 43 minutes, 34.6 GB
final, before the ECO (SPEF first)             setup -27.38 ps, hold -43.53 ps
ECO: swaps, slew and hold repair               187 + 2 cells faster; 10 slews; 250 hold endpoints, 48 to the delay-cell loop, 4 without a cell; 386 cells added
ECO route and swaps                            0 violations; setup +11.74 ps, hold -3.09 ps
=============================================  ===================================

Sign-off (``runs/signoff_srq_top.txt``)::

  SIGNOFF FAIL srq_top (not signed off): 22 passed; failed: equiv, routing, drc, lvs; open: rtl, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, record
  FAIL  routing      5 of 18 items passed
          fail rules/Min_Area/M2: 26392 in .../routing/violations.txt
          fail rules/Corner_Spacing/M3: 2771 in .../routing/violations.txt
  FAIL  drc          1 of 8 items passed
          fail rule/V1.M2.EN.2: 50561 of 'enclosure of V1 by M2 on one side : 5nm'
          fail rule/M3.S.6: 2471 of 'Min. corner-to-corner spacing between two M3 : 20nm'
          fail rule/M6.AUX.3: 78 of 'M6 may not bend'
  FAIL  lvs          0 of 3 items passed
          fail gds/wires: 13 wires, vias or pins of the database are missing from the GDS: on M2 at 128.814 165.555 um, ...
          fail gds/cells: 1 cells differ between the GDS and the database: srq_tile is not drawn as in its library
  OPEN  electrical   11 of 13 items passed
          fail slew/func/SS: 3 pins over; worst _87373_/B 0.4265 ns (at most 0.32), _87359_/B 0.425 ns (at most 0.32)
  OPEN  slack        34 of 36 items passed
          fail hold/func/FF: -0.004102 ns (at least 0), iq_qubit[47] to g_column[1].g_row[7].tile/iq_qubit[2]; 12 of 16949 endpoints miss, by 0.0353 ns in all
  FAIL  equiv        5 of 6 items passed
          fail registers: 2 of 7170 registers' next states differ from the synthesised netlist: update_seq.mstep.det19[30], update_seq.mstep.det19[35]
  OPEN  rtl          5 of 6 items passed
          fail registers: 171 of 7949 registers' next states differ from the RTL: ...

Setup is met at every corner (+11.74 ps at SS), and clocks (16 of 16), IR
drop, power (404.97 mW at TT), size (50,256 cells), gatesim, mutants,
crossings, structure, placement, macros and the SDC checks pass.

The project's checks on the same run:

=============================================  ===================================
Check                                          Result
=============================================  ===================================
``make flat-timing``                           FAIL: SS func and shift met (setup +11.74, hold +12.95 ps); FF func and shift hold -3.09 ps (TNS -4.58 ps); views at most 0.69 ps better than flat at any of 2,720 tile pins
``make scan-shift-top``                        SCAN SHIFT PASS, 20 chains, 81,570 scan flops
``make clock-tree-top``                        CLOCK TREE PASS
``make fourstate``                             FOURSTATE PASS at both levels
=============================================  ===================================

Causes
------

- Equivalence: the port-register balancing of the tree stage
  (``port_clocks.tcl``) treats scan chain ends as port registers, and moved
  the clock pins of ``update_seq.mstep.det19[30]`` and ``det19[35]`` from
  the gated clock ``update_seq.mstep.g_gate[19].gate.gated_clk`` to a leaf
  of the ungated register tree (``clknet_leaf_89_core_clk_regs`` in the
  final netlist), which drops their enable. The script now leaves a register
  behind a clock gate where it is. The same two registers lead the RTL
  comparison's list.
- RTL comparison: the 169 other points are those of top_rtl_1, fixed in the
  synthesis since (``-keepdc``).
- Slew: ``repair_timing -hold`` in the ECO put an HB4 delay cell
  (``hold21917``) on a 68 um net into two AND4 gates, and nothing repaired
  slew after it. The ECO now buffers such nets with the delay cells held
  and barred.
- Hold at FF: the ECO repairs hold to 5 ps on its placement estimate, and
  the new route took 8 ps from it (-3.09 ps by the flow, -4.10 ps by
  sign-off, 12 endpoints at the IQ pins of the north-east tile and on scan
  paths into ``core_regs.g_scale``). The ECO route now ends with
  threshold-voltage swaps for hold (``swap_for_hold``): run on a copy of this
  database, 45 cells made slower took hold at FF from -3.09 to +0.50 ps with
  setup at +11.58 ps, and left 114 paths under 5 ps whose cells are all RVT
  already. That is under the flow's offset from sign-off here (1 ps).
- Routing, DRC and LVS: ``eco_route.tcl`` wrote its database after
  ``extract_parasitics``, which drops the router's patches and rewrites the
  wires (sign-off's own note: "no wire has a patch: extract_parasitics drops
  them, so write the database and the DEF before it"). Sign-off's routing
  check then found 26,392 M2 minimum-area misses, 2,771 M3 corner-spacing
  misses and others (13 of 18 items failed), the DRC deck found the marks
  of missing patches (50,561 V1 enclosures by M2, 2,471 M3 corner
  spacings) and 78 bent M6 wires, which are not yet traced, and the GDS
  merge joined 13
  short-edged M2 paths ("Joining path" in the merge log), the 13 shapes that
  LVS missed. The ECO route's DEF held 307,357 wire segments against
  1,384,028 in the route stage's, for the same wire length and vias. The
  routed stage's own database, written as DEF before and after
  ``extract_parasitics`` in one session, held 1,384,028 wire segments and
  101,225 patch rectangles before and 307,364 and 944 after. The route now
  writes its database before the extraction, and the swaps run in a session
  of their own on it. The second LVS item, the tile's cell in the
  GDS differing from the tile's own GDS, has no cause found yet: the tile's
  cell in the top's GDS holds twice the tile's shapes on every base layer,
  but so did top_route_3's, which passed.
