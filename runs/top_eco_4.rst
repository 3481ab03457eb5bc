srq_top ECO 4: the ECO stage end to end, and Vt recovery on its result
=======================================================================

The ECO stage of commit a51e74f (``eco.tcl``, ``eco_route.tcl``, then the
flow's ``do-6_report do-gds``), run with the commands of ``eco.mk`` on
top_route_3's routed database, in a folder of its own, with seven threads on
CPUs 8 to 14. The tile's views are those of tile_route_3, written by the old
view writer, as in top_eco_2. ECO 3, the second run of top_eco_2, stopped on
a script fault before writing its database. This is a probe of the stage,
not a ``make signoff`` run.

The stage
---------

=============================================  ==============================
Step                                           Result (flow, SPEF read first)
=============================================  ==============================
start                                          setup -20.17 ps, hold -16.58 ps
threshold-voltage swaps for setup              66 cells, 2 put back for hold; setup +10.62 ps
slew repair (20% margin, barred cells set)     16 violations
hold repair and delay cells                    208 endpoints; 2 left to the delay-cell loop
after placement, global-route estimate         243 cells added; setup +0.85 ps, hold +5.04 ps
route of every signal net along its guides     64,937 nets; 18,690 violations after the first pass, 0 after the sixth
swaps on the route's own extraction            54 cells; setup +10.22 ps, hold +2.68 ps
=============================================  ==============================

The route took 71.7 minutes on seven threads (peak 31.2 GB), the whole
stage 85 minutes with the final report and GDS.

Sign-off reading
----------------

``signoff run`` with ``--only slack,electrical,clocks`` on the result (a
scratch copy of ``signoff/srq_top.toml`` pointing at it)::

  FAIL  electrical   13 of 14 items passed, 286 s
          fail pending/*: nothing fails under the pending row srq_top:electrical: remove the row
  FAIL  slack        36 of 37 items passed, 287 s
          fail pending/*: nothing fails under the pending row srq_top:slack: remove the row
  PASS  clocks       16 of 16 items passed, 1168 s
  figures: period_ns=0.941 setup_slack_ns=0.010216 hold_slack_ns=0.002232

Each of the two failed items is only the pending row that no longer has a
miss under it. Setup is +10.2 ps and hold +2.2 ps at sign-off, against
+10.22 and +2.68 ps by the flow's last reading, so the two agree within
0.5 ps. The slew over the limit at ``place13820/A`` is gone.

=============================================  ==============  ==============
Figure (sign-off)                              top_route_3     top_eco_4
=============================================  ==============  ==============
setup at SS, func                              +10.6 ps        +10.2 ps
hold, worst corner and mode                    -17.2 ps (FF)   +2.2 ps
slew over 320 ps                               1 pin           none
clocks (port skew, clock-pin slew)             pass            pass, 16 of 16
=============================================  ==============  ==============

Vt recovery on the result
-------------------------

``recover.tcl`` of commit fca0988 was run on a copy of the ECO route's
``6_1_fill.odb`` with its SPEF and SDC, on three threads (21 minutes), and
``vt_mix.tcl`` read both databases at TT:

=============================================  ==============  ==============
Figure (flow)                                  Before          After
=============================================  ==============  ==============
RVT cells                                      50,269 (79.2%)  57,188 (90.0%)
LVT cells                                      7,428 (11.7%)   2,992 (4.7%)
SLVT cells                                     5,812 (9.2%)    3,329 (5.2%)
leakage at TT, the top's own cells             85.7 uW         57.8 uW
leakage at TT, with tiles and SRAMs            1,245.8 uW      1,217.9 uW
setup at SS / FF                               +10.2 / +205.5  +10.1 / +201.8 ps
hold at SS / FF                                +5.3 / +2.7     +5.4 / +4.0 ps
=============================================  ==============  ==============

7,717 cells were swapped to a slower flavour, 870 put back for setup and
one for a slew. The macros' share is the tiles' and SRAMs' Liberty
leakage, which recovery does not change.

Not run: sign-off, GDS and the final report on the recovered database;
flat timing, scan shift and the clock-tree check on either result.
