Probe tile_eco_3: the tile's 1.1 ECO to GDS and views, and a sign-off of it
===========================================================================

``make tile-eco tile-eco-views`` with the scripts of commit 391337c (the
held route of tile_eco_2, a try ending after iteration 3), on the tile base
of tile_eco_1, on 3 threads on CPUs 12 to 14 beside the top's 1.0 ECO
stage, then ``signoff run signoff/srq_tile.toml`` on its results (CPUs 8 to
11, without ``--record``). It is a probe, not the release run.

The ECO stage
-------------

=====================  ===============  ==================================================
Step                   Time (from 03:57)  Result
=====================  ===============  ==================================================
patch                  2 min            17 cells added, 10 inverters swept, 1 hold buffer
                                        (``RSZ-0064``: not every patched endpoint reached 15
                                        ps of hold); 400 spare gates and 400 tie cells, 60.1
                                        um2, 0.70% of the core; 432 nets to route
route, try 1           19 min           55 violations after iteration 0, 3 after iteration
                                        3, beside 3 held nets (``_05526_``,
                                        ``g_carry[7].gate.enable``, ``_09771_``)
route, try 2           18 min           those 3 nets routed as well (435 nets): 75 after
                                        iteration 0, 0 after iteration 1; peak 10.0 GB
swaps, fill            1 min            every signal net routed, no router violation
                                        (``FLW-0972``); setup -6.84 ps after the route, on
                                        the patched paths, +14.69 ps after 9 cells were
                                        made faster; hold +12.69 ps
report, GDS, views     13 min           views at WC, TC and BC, one session each
=====================  ===============  ==================================================

``srq_tile_eco_3.png`` is the routed 1.1 tile (``flow/lib/save_image.tcl``
on its ``6_final.odb``).

An earlier run of the same stage stopped after try 2 had routed: its
route script was edited while its session read it line by line, and the
session met the edit (``extra characters after close-quote``). This run
started again from the patch.

Sign-off
--------

``signoff run signoff/srq_tile.toml`` on these results ended with
``SIGNOFF FAIL srq_tile (not signed off): 26 passed; failed: frozen,
routing, drc, lvs`` (whole output in ``signoff_srq_tile_eco_3.txt``).
Excerpt::

  PASS  placement    4 of 4 items passed, 45 s
  PASS  size         2 of 2 items passed, 99 s
  PASS  design       14 of 14 items passed, 145 s
  FAIL  frozen       5 of 6 items passed, 216 s
          fail listed: 3 frozen.except names that match no change: eco_*, spare_*, FILLER_*
          note: placement: frozen.except allows 10 changes
  PASS  equiv        5 of 5 items passed, 223 s
  PASS  slack        30 of 30 items passed, 294 s
  FAIL  lvs          6 of 7 items passed, 297 s
          fail shorts: 2 shorts: _00817_ to spare_low_38, _02310_ to spare_low_388
  PASS  bench        11 of 11 items passed, 467 s
  PASS  rtl          5 of 5 items passed, 468 s

The routing check found 9 corner-spacing faults on M2, 7 on M3 and the 2
M2 shorts, each between a released net and a net that the ECO routed
(spare tie nets, ``eco_net_1``, ``eco_net_8``, the port net ``net4``), and
the kit's deck 2 M2 and 3 M3 corner-to-corner spacing faults in the
windows that it drew. Gate-level simulation of the 1.1 benches on the
synthesized and the final netlist (16 of 16), the mutant check (2 of 2),
IR drop, power, clocks and the constraint checks pass. The figures line
reads setup +14.69 ps and hold +12.69 ps (sign-off), 34,940 cells
synthesized, 8,930.2 um2 of die.

The frozen check's placement item counts only start cells that move or are
removed, and fails an exception that matches no change: the patterns for
the added cells were wrong, and ``signoff/srq_tile.toml`` now lists only
the ten swept inverters. Equivalence with the 1.1 RTL synthesized alone,
the RTL comparison, the 1.1 bench and slack at every corner pass.

The two shorts are M2 wires of spare tie nets laid over released M2 wires
that the route held as special wiring. Sign-off's routing check names them
with 57 spacing faults of the same kind (22 corner spacing, 27 end-of-line
keep-out, 8 metal spacing) between new wires and held ones::

  violation type: Short
      srcs: net:_00817_ net:spare_low_38
      bbox = (42.5260, 10.0620) - (42.7550, 10.0800) on Layer M2

The held wire is in the special wiring that the route built
(``_00817_``'s M2 segment from 42.264 to 44.406 um at y 10.062 um), so the
router did not keep its new wires clear of special wiring on signal nets as
it keeps them clear of regular wires, and its own report read no
violation. Holding the released nets as special wiring is therefore not a
sound route for the ECO as it stands: its result must be checked with the
released nets regular again, or the new nets routed against the released
ones as regular wires.

Timing before and after
-----------------------

``make tile-eco-timing``: 1.0's final tile with its own SPEF against the
1.1 ECO's with the route's, one session a corner, functional mode (flow's
OpenSTA, not sign-off)::

  base: timing WC: setup 14.96 ps, hold 33.24 ps, hold endpoints under 5 ps 0
  release_1.1: timing WC: setup 14.69 ps, hold 32.38 ps, hold endpoints under 5 ps 0
  base: timing TC: setup 149.48 ps, hold 23.17 ps, hold endpoints under 5 ps 0
  release_1.1: timing TC: setup 153.01 ps, hold 23.83 ps, hold endpoints under 5 ps 0
  base: timing BC: setup 227.89 ps, hold 12.62 ps, hold endpoints under 5 ps 0
  release_1.1: timing BC: setup 229.86 ps, hold 12.69 ps, hold endpoints under 5 ps 0
  base: llr ports WC: setup 92.99 ps at llr_excited[1], hold 226.23 ps at llr_excited[3]
  release_1.1: llr ports WC: setup 92.14 ps at llr_excited[1], hold 226.91 ps at llr_excited[3]

No endpoint is under 5 ps of hold at any corner before or after. The worst
hold at SS fell by 0.86 ps (to 32.38 ps); at TT and FF it rose. Only the
worst path of each corner is compared here, not every path. The LLR ports'
setup slack at SS moved from 92.99 to 92.14 ps, so the stage-13 change
left the ports' output paths as they were (ECO-1). The first run of the
target crashed in OpenSTA reading a path after the next search had freed
it; ``flow/eco/timing_report.tcl`` now reads each path's figures first.

A check inside the stage
------------------------

``drt::check_drc`` over the whole routed ECO database, as read from the
stage's ``6_eco_routed.odb`` (397 s on 3 threads), named the same 2 shorts
but 374 violations in all, 241 of them end-of-line keep-out and most in
released wires alone, where sign-off's routing check, which reads the wires
back from DEF and checks the die in tiles, named 59. A check in the ECO
stage that retries on what it finds would have to check as sign-off does;
it is not written yet.
