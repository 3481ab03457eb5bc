Top base rebuild top_route_9: release 1.0's top from main, as the ECO's start
==========================================================================

The top's 1.0 stages of main (commit 6c09bf1 and later, whose base flow is
that of 5ebb5fd: no file under ``flow/srq_top``, ``flow/srq_tile``,
``flow/lib``, ``constraints``, ``rtl``, ``designs/srq_tile.json`` or
``designs/srq_top.json`` differs)
were run stage by stage in this build folder, on the tile base of probe
tile_eco_1, with the release's thread counts (the top on 12 threads on CPUs
0 to 11). Synthesis, floorplan and placement ran in one session with other
jobs beside them; the clock tree was stopped there and run again from the
placed database in the next, with the tile's ECO probes on CPUs 8 to 14.
This is not a ``make signoff`` run.

It did not repeat top_route_8. The synthesized netlist has the same size
(52,080 cells with the 16 tiles and 9 SRAMs, 52,055 without), but the flow's
readings part from placement on:

========================================  ==================================  ==============================
Reading (flow's log)                      top_route_9                         top_route_8 (release 1.0)
========================================  ==================================  ==============================
placement, detailed, ideal clocks         setup +0.10 ps                      setup -22.08 ps (top_route_7)
clock tree, after repair                  setup -10.07 ps, hold -18.45 ps     setup -24.19 ps, hold -8.69 ps
global route, hold buffers                504                                 325
route                                     0 violations, 112 min, 36.2 GB      0 violations, 59.6 min, 36.2 GB
final, before the ECO (SPEF first)        setup -29.27 ps, hold -31.81 ps     setup -30.62 ps, hold -15.19 ps
ECO: swaps                                126 + 1 cells faster, 3 back;       201 cells faster, 11 back;
                                          setup -29.27 ps                     setup -2.88 ps
ECO: clock-pin step                       setup -29.27 ps                     setup -0.36 ps
ECO: slew and hold repair to 15 ps        1,086 hold buffers; setup           281 hold buffers; hold +15.00 ps
                                          -29.27 ps, hold -7.00 ps
ECO route and swaps after it              501 + 15 cells faster, 16 back;     147 + 3 cells faster, 1 back;
                                          setup -25.93 ps, hold +0.45 ps      setup +7.34 ps, hold +0.07 ps
========================================  ==================================  ==============================

The clock-tree stage repeats itself here: its stopped first run and the
second printed the same repair iterations, line for line. Where the two
builds part before it was not found: the tile base below them has 1.0's
cell count and flow timing (+15.01 and +12.62 ps), but its routed picture
is not byte for byte tile_route_6's, and neither build's databases are
kept to compare. With setup at -29 ps after its ECO, this base could not
give a signed-off top, so the top's 1.1 ECO was not judged on it.

The tools here are OpenROAD 26Q2, Yosys 0.69+post and signoff 1.6d. The
1.0 records name no tool versions, so a change of tools between the two
builds is not ruled out either; the run records of 1.1 name them.
