Runs
====

Each row is a run that decided something, with its record beside this page.
Timing is the functional mode at SS with 5% derates and the uncertainty in.
Figures up to the clock tree use ideal clocks. Hold at placement is with ideal
clocks and is given only as a guide. "Flow" figures are the flow's own
reports; "sign-off" figures come from ``signoff run``. Area is the standard
cell area without fill.

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 10 10 10 8 8 12

   * - Run
     - RTL
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - tile_place_1
     - 02fb8ad
     - global placement
     - -22.4
     - -30.5
     - +1.5
     - n/a
     - n/a
     - 4,772
   * - tile_place_2 (in the qf_eval commit)
     - 6f81f5b
     - global placement
     - -12.5
     - -52.2
     - +3.9
     - n/a
     - n/a
     - 4,956
   * - tile_cts_1, tile_cts_2
     - 6f81f5b
     - clock tree
     - -2.15
     - -3.7
     - +9.1
     - n/a
     - n/a
     - 5,204
   * - tile_route_1
     - 02fb8ad (earlier qf_eval)
     - GDS, sign-off
     - +4.2 (sign-off)
     - 0
     - +3.6 (sign-off, FF)
     - 0
     - 0
     - 5,461
   * - tile_recover_1
     - 02fb8ad (earlier qf_eval)
     - Vt recovery on the routed tile
     - +4.4
     - 0
     - +5.0 (FF)
     - n/a
     - not run
     - 5,461
   * - tile_route_2
     - 6f81f5b
     - GDS, sign-off
     - +10.1 (sign-off)
     - 0
     - +0.4 (sign-off)
     - 0
     - 0
     - 5,392
   * - tile_route_3
     - 6f81f5b
     - GDS after Vt recovery, sign-off
     - +8.7 (sign-off)
     - 0
     - +11.1 (sign-off)
     - 0
     - 0
     - 5,516
   * - top_place_1
     - 049ef6a
     - global placement
     - -1,156
     - -581,000
     - +0.3
     - n/a
     - n/a
     - 158,777 with macros
   * - top_cts_1
     - 049ef6a
     - clock tree, global route stopped
     - -1,252 (no setup repair)
     - -982,000
     - -2.6 (FF)
     - 47,669 at 15 iterations
     - n/a
     - 162,380 with macros
   * - top_cts_2
     - bd25dd3 and uncommitted M-step
     - clock tree, global route stopped
     - -267.3
     - -92,100
     - -43.3 (FF)
     - 896 at round 2, iteration 25
     - n/a
     - 155,884 with macros
   * - top_place_2
     - 9f26079
     - global placement
     - -103.5
     - -2,980
     - -3.1
     - n/a
     - n/a
     - 154,407 with macros
   * - top_cts_3
     - 9f26079
     - clock tree, global route
     - -6.9 (global route)
     - -17
     - met (FF)
     - 0
     - n/a
     - 155,170 with macros
   * - top_route_1
     - 9f26079
     - GDS, views, sign-off
     - -45.4 (sign-off)
     - -414
     - -8.8 (sign-off, FF)
     - 0
     - 0 (sign-off, sampled)
     - 155,170 with macros
   * - top_place_3 (12 threads)
     - 9f26079
     - placement, with repair
     - +0.52 (-78.3 before repair)
     - 0 (-804 before)
     - -3.1
     - n/a
     - n/a
     - 154,389 with macros
   * - top_route_2
     - 9f26079
     - detailed route; stopped in the final report
     - +5.9 (global route)
     - n/r
     - +10.0 (global route)
     - 0
     - 0 (router)
     - n/r
   * - top_route_3
     - 9f26079
     - GDS, ECO, views, sign-off
     - +10.6 (sign-off)
     - 0
     - -17.2 (sign-off, FF)
     - 0
     - 0 (sign-off, sampled)
     - 154,511 with macros
   * - tile_route_4 (4 threads)
     - 6f81f5b
     - GDS, pins in bit order
     - -3.38 (flow); +15.0 after the final stage's swaps
     - -5.97
     - +12.6 (flow, BC)
     - 0
     - 0 (router)
     - 5,490
   * - top_eco_2 (probe)
     - 9f26079
     - ECO on top_route_3's database, route
     - -45.8 (sign-off)
     - -73.5 (sign-off)
     - met at SS, TT and FF (sign-off)
     - n/a
     - 0 (router)
     - n/r
   * - top_rtl_1 (probe)
     - 9f26079
     - synthesis with don't-care bits kept; sign-off's rtl check alone
     - n/r
     - n/r
     - n/r
     - n/a
     - n/a
     - n/r
   * - top_eco_4 (probe)
     - 9f26079
     - ECO stage of a51e74f end to end on top_route_3's database; Vt recovery on a copy
     - +10.2 (sign-off)
     - 0
     - +2.2 (sign-off)
     - n/a
     - 0 (router)
     - n/r
   * - tile_route_5
     - 9f26079
     - ``make signoff`` of a51e74f; GDS, views, sign-off
     - +14.9 (sign-off)
     - 0
     - +12.9 (sign-off)
     - 0
     - 0 (sign-off)
     - 5,455
   * - top_route_4
     - 9f26079
     - ``make signoff`` of a51e74f; ECO with a new route, views, sign-off
     - +11.7 (sign-off)
     - 0
     - -4.1 (sign-off, FF)
     - 0
     - fails (patches lost in the ECO route)
     - 8,788 (sign-off's cell area)
   * - handoff_1 (probe)
     - 9f26079
     - ``make handoff`` and flat timing on the delivered files of top_route_4
     - +11.74 (flat, SS)
     - 0
     - -3.09 (flat, FF)
     - n/a
     - n/a
     - n/r

   * - tile_route_6
     - 9f26079
     - ``make signoff`` of 41a96d7; GDS, views, sign-off
     - +15.0 (sign-off)
     - 0
     - +12.8 (sign-off)
     - 0
     - 0 (sign-off)
     - 5,455
   * - top_route_5
     - 9f26079
     - ``make signoff`` of 41a96d7; ECO with a new route, views, sign-off
     - -20.7 (sign-off)
     - -47.0
     - +3.2 (sign-off)
     - 0
     - 0 (sign-off, 427 of 2,132 windows)
     - 9,523 (sign-off's cell area)
   * - tile_route_7
     - 9f26079
     - ``make signoff`` of dbe9bba; GDS, views, sign-off (as tile_route_6)
     - +15.0 (sign-off)
     - 0
     - +12.8 (sign-off)
     - 0
     - 0 (sign-off)
     - 5,455
   * - top_route_6
     - 9f26079
     - ``make signoff`` of dbe9bba; skew.tcl in the tree stage, ECO with a new route, views, sign-off
     - -13.6 (sign-off)
     - -28.1
     - +5.0 (sign-off)
     - 0
     - 0 (sign-off, 427 of 2,132 windows)
     - 9,470 (sign-off's cell area)
   * - top_lvs_1 (probe)
     - 9f26079
     - top_route_4's GDS merged again with via cells named by level; sign-off lvs
     - n/a
     - n/a
     - n/a
     - n/a
     - lvs: cells pass, 13 M2 wires of the old DEF fail
     - n/r

   * - top_cts_4 (probe)
     - 9f26079
     - tree stage on make signoff 5's placement, registers moved where skew fails setup
     - -22.8 (flow, against -58.5 without)
     - -219.4
     - -80.9 (flow, one scan input)
     - n/a
     - n/a
     - n/r
   * - top_cts_5 (probe)
     - 9f26079
     - tree and global route on make signoff 5's placement, clock gates' trees and their leaves balanced (gate_balance.tcl, cts11)
     - -10.0 at global route (flow, against -32.2 without)
     - -25.3
     - +10.0 (flow)
     - 0
     - n/a
     - n/r
   * - top_eco_6 (probe)
     - 9f26079
     - ECO's first session on top_route_6's database with the clock-pin step (eco_clocks.tcl), before its route
     - -7.6 before the ECO route (flow, against -17.9)
     - -33.3
     - +10.6 (flow)
     - n/a
     - n/a
     - n/r
   * - tile_route_8
     - 9f26079
     - ``make signoff`` of 6a153b7; GDS, views, sign-off (as tile_route_6)
     - +15.0 (sign-off)
     - 0
     - +12.8 (sign-off)
     - 0
     - 0 (sign-off)
     - 5,455
   * - top_route_7
     - 9f26079
     - ``make signoff`` of 6a153b7; gate trees balanced, bounded register moves, ECO with a new route, views, sign-off
     - -3.4 (sign-off)
     - -4.8
     - +0.2 (sign-off, FF)
     - 0
     - 0 (sign-off, 427 of 2,132 windows)
     - 9,524 (sign-off's cell area)
   * - top_eco_7 (probe)
     - 9f26079
     - ECO stage of 168e54e (clock-pin step) end to end on top_route_7's database; sign-off's slack check alone
     - +7.3 (sign-off)
     - 0
     - +0.1 (sign-off, FF)
     - n/a
     - 0 (router)
     - n/r

   * - tile_route_9
     - 9f26079
     - ``make signoff`` of 5ebb5fd (release 1.0); GDS, views, sign-off and ``--release`` (as tile_route_6)
     - +15.0 (sign-off)
     - 0
     - +12.8 (sign-off)
     - 0
     - 0 (sign-off)
     - 5,455
   * - top_route_8
     - 9f26079
     - ``make signoff`` of 5ebb5fd (release 1.0); as top_route_7 up to the ECO, whose clock-pin step is new; views, sign-off
     - +7.3 (sign-off)
     - 0
     - +0.07 (sign-off, FF)
     - 0
     - 0 (sign-off, 427 of 2,132 windows)
     - 9,524 (sign-off's cell area)
   * - tile_eco_1
     - 1.1 patches
     - probe of the 1.1 ECO stage on a rebuilt 1.0 tile; patch, spares and repair done, the ECO route stopped by DRT-1231 in its first try
     - +15.01 (flow, before the route)
     - 0
     - +12.62 (flow, before the route)
     - n/a
     - 480 (router, iteration 1)
     - n/r
   * - tile_route_10
     - 5bf7bfc
     - release 1.1's tile from synthesis to views, sign-off
     - +15.0 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0 (sign-off)
     - 5,513.2 (sign-off's cell area)
   * - tile_route_11
     - 5bf7bfc
     - as tile_route_10 from its clock stage, with the BUFx24 rule (ff37e29); sign-off and release bars in the build folder of 0ac431b
     - +15.0 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - 0 (sign-off)
     - 5,510.7 (sign-off's cell area)
   * - top_route_10
     - 5bf7bfc
     - release 1.1's top from synthesis through its ECO, on tile_route_10's tile; no sign-off
     - -39.1 (flow, after the ECO's swaps)
     - n/r
     - +5.4 (flow)
     - 0
     - 0 (router)
     - n/r

   * - top_route_11
     - 0ac431b
     - release 1.1's top from synthesis through its ECO and views, on tile_route_11's tile, with the north chains reversed; sign-off
     - -0.67 (sign-off)
     - -0.67 (flow)
     - +11.6 (flow)
     - 0
     - 0 (router)
     - n/r
   * - tile_route_12
     - b0f6789
     - release 1.1's tile from synthesis in an empty build folder; sign-off and release bars
     - +15.0 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - 0 (sign-off)
     - 5,510.7 (sign-off's cell area)
   * - top_route_12
     - b0f6789
     - release 1.1's top from synthesis through its ECO and views, on tile_route_12's tile, with the ECO's clock-pin step aiming 10 ps past its margin; sign-off, flat timing and the view check
     - +5.7 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0 (sign-off)
     - 9,594.7 (sign-off's cell area)

n/r: not read.

Sign-off of the third routed tile cleared the port-register skew and the
VSS drop that the second missed. The top was first routed in
``top_route_1``, after the floorplan change of ``top_place_2`` let its global
route converge. ``top_route_3`` was the top built by an earlier
``make signoff``. ``tile_route_5`` and ``top_route_4`` were the ``make signoff`` run of
commit a51e74f, ``tile_route_6`` and ``top_route_5`` that of commit
41a96d7, ``tile_route_7`` and ``top_route_6`` that of commit dbe9bba
(the tile's release bars were first tried on its results), ``tile_route_8`` and ``top_route_7`` that of commit 6a153b7
(``srq_top_route_7.png``), and ``tile_route_9`` and ``top_route_8`` are the
latest, of commit 5ebb5fd, release 1.0, from a clean clone beside the
locked limits; ``signoff_srq_tile.txt`` and ``signoff_srq_top.txt`` hold its
two sign-off runs, ``signoff_srq_tile_release.txt`` and
``signoff_srq_top_release.txt`` the release bars on its results
(``release_1.0.rst``), and the pictures ``srq_tile_route_6.png``
(tile_route_7's, tile_route_8's and tile_route_9's are the same, byte for
byte) and ``srq_top_route_8.png`` its routed layouts.

``tile_eco_1`` is the first probe of release 1.1's ECO stage
(``tile_eco_1.rst``), on the tile of a 1.0 base rebuilt in the same build
folder. The bench results of the 1.1 sources are in
``release_1.1_bench.rst``.

``tile_eco_2`` (``tile_eco_2.rst``) found why the ECO's router rerouted the
whole tile and gave the stage its held route. ``top_route_9``
(``top_route_9.rst``) is the top's 1.0 base rebuilt in this build folder as
the start of its 1.1 ECO; it did not repeat ``top_route_8``.
``tile_eco_3`` (``tile_eco_3.rst``) is the tile's ECO stage run to GDS and
views with that route, and a sign-off of its results, which failed on two
shorts between the new wires and the held ones.

``tile_route_10``, ``tile_route_11`` and ``top_route_10``
(``tile_route_10.rst``, ``top_route_10.rst``) build release 1.1 again
from its RTL with the flow of release 1.0, in place of the ECO. The top's
ECO ends with setup at -39.1 ps on three scan outputs
(``srq_top_route_10.png``).

``top_route_11`` (``top_route_11.rst``) is the top with the north
half-columns' chains reversed, on tile_route_11's tile, which is release
1.1's (``srq_top_route_11.png``). Every scan port meets; sign-off reads
setup -0.67 ps at one M-step register.

``tile_route_12`` and ``top_route_12`` (``top_route_12.rst``) are release
1.1 built again at b0f6789 from an empty build folder. The tile repeated
tile_route_11 exactly, and the top repeated top_route_11 up to its ECO, whose
clock-pin step now aims past its margin; the top ends at setup +5.7 ps and
hold +8.3 ps in sign-off (``srq_top_route_12.png``). Both levels sign off,
and flat timing, the top's view check and the SE-pin timing pass on it.
