Probe tile_eco_2: the ECO route holds the released wires
========================================================

Two router probes on the placed ECO database of probe tile_eco_1
(``release_1.1/6_eco_placed.odb``: the 1.1 patch, one hold buffer, 400
spare gates with 80 shared tie cells, 112 nets without wires), each on 3
threads, to find why the router's first pass met hundreds of violations in
wires that the patch did not touch. Neither is a ``make`` run; their scripts
became ``flow/eco/route.tcl``.

Why the router reroutes the block
---------------------------------

1.0's final database keeps the global route (guides) of every net: of
39,724 nets, 39,720 have guides and 39,608 have wires. The router routes
every regular net that has guides, so its track assignment in the unchanged
run of tile_eco_1 took 151,518 vertical and 101,838 horizontal wires, the
whole block, and its first pass rerouted it, which is where the 431 M1 and M2
spacing violations came from. The placed cells are not the cause: against
the route's own database (``5_2_route.odb``), 1.0's final tile differs only
by 2,323 Vt swaps, whose LEF views differ in the Vt layers alone, with no
cell moved, resized, added or removed.

Probe 1: guides cleared
-----------------------

The guides of every net that has wires were cleared, so that only the 112
nets without wires kept theirs. Track assignment then took 754 and 553
wires, but the first pass still read 189 violations at 30% of its sweep and
499 at 80% after 25 minutes, in released wires, because the router still
rips up and checks the regular nets around the ones it routes. It was
stopped there.

Probe 2: released nets held as special wiring
---------------------------------------------

Every net with wires was turned into special wiring for the session: its
shapes copied into special wires (604,602 shapes, 10 seconds), its wire set
aside, its guides cleared. The router takes special wiring as fixed and
gives its pins no access points, so pin access took 2 min 35 s instead of
12 minutes, and the router saw only the 112 nets to route:

=========  ==========  ===========
Iteration  Violations  Time
=========  ==========  ===========
0          137         6 min 21 s
1          19          7 min 38 s
2          24          17 s
3          17          20 s
4          17          18 s
=========  ==========  ===========

The 17 left were on M2, 13 of them shorts, all between a net that the
router was given and a held net beside its pin: eleven on the spare gates'
shared tie nets (``spare_low_*``, up to 16 inputs spread over a group) and
two on the patch's nets (``eco_net_6``, ``eco_net_7``). With the held net
fixed, the router cannot move it, so the run was stopped.

Changes taken from it
---------------------

- ``flow/eco/route.tcl`` holds every net that keeps its wires as special
  wiring during the route and gives each its own wire back after it
  (``FLW-0973``, ``FLW-0974``). In the route of every signal net only the
  clock nets are held.
- A try that ends with violations beside held nets names them
  (``ECO-RETRY`` lines, ``FLW-0975``), and ``flow/eco/route.sh`` hands them
  to the next try, which destroys their wires and routes them too, as for
  DRT-1231.
- ``flow/eco/spares.tcl`` gives every spare gate a tie cell of its own,
  placed against it in the same free stretch, so that a tie net no longer
  runs between the gates of a group (400 tie cells on the tile in place of
  80).

A first ``make tile-eco`` with these changes (432 nets to route, 562 um of
new wire) read 126 violations after iteration 0, 47 after iteration 2 and
35 from iteration 4 on, again almost all between a spare's tie net and a held
net whose M2 wire crosses the spare's pins. It was stopped in its sixth
iteration, since the held nets would not move, and for the memory that the
top's detailed route beside it needed. A try now ends after eight
iterations, and the retry routes the held nets that the violations name.

Spare gates are now placed where few released wires cross them: each M1 or
M2 wire across a candidate's span costs twelve rows of distance. On 1.0's
tile this took the wires across the 800 spare cells from 1,515 to 176, and
the cells with none from 181 to 632. The next ``make tile-eco`` read 55
violations after iteration 0 (7 min 14 s), 7 after iteration 1 (9 min) and 2
from iteration 4 on, both beside one held net (``_24281_``), and then
crashed as the router wrote its access points back::

  Signal 11 received
   2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
   3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

1.0's route had stored a preferred access point on all 132,690 pins of the
tile, and the router computes none for the held pins. With every stored
preferred access point cleared before the route, the same route (stopped
after iteration 1) returned without a crash. ``flow/eco/route.tcl`` clears
them.
