srq_tile route 1
================

The tile was routed from the tree of the third clock tree run (see the
clock tree record) with the flow's global route, detailed route, fill cells,
final report and GDS stream, on eight threads pinned to CPUs 4 to 11.
Signal nets use M2 to M6 and clock nets M5 and M6, with a layer adjustment of
0.25 on M2 to M6. ``srq_qf_eval.sv`` changed twice more while the tile was routed, so this run
is of an earlier revision, the stage keys ask for a new run from synthesis,
and the synthesized netlist of the routed revision was removed when that run
started.

Global route
------------

Global route had no overflow on any layer, and its timing repair closed setup
and hold before detailed routing::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              214920         83148           38.69%             0 /  0 /  0
  M3              306162         92966           30.36%             0 /  0 /  0
  M4              234798         26550           11.31%             0 /  0 /  0
  M5              225801          5610            2.48%             0 /  0 /  0
  M6              143948          5677            3.94%             0 /  0 /  0
  Total          1125629        213951           19.01%             0 /  0 /  0

Setup at SS was -28.4 ps on the global-route parasitics before repair (the
tree's placement estimate had -0.46 ps), all in the R2 to R3 and R3 to R4
products of the lanes. Repair resized 711 cells (599 of them Vt swaps) and
added 29 buffers and 122 hold buffers.

Detailed route
--------------

Detailed routing took 30 minutes and five iterations (8,804, 867, 557, 15 and
0 violations) and ended with no violation. The picture of the routed tile is
``runs/srq_tile_route.png``.

Results
-------

===============================  =============  =============  =============
Figure                           Clock tree     Global route   Final
===============================  =============  =============  =============
setup WNS at SS (flow)           -0.46 ps       -0.04 ps       +4.17 ps
setup TNS at SS (flow)           -0.56 ps       -0.04 ps       0
hold WNS, SS and FF (flow)       +9.12 ps       +9.96 ps       +2.38 ps
global route overflow                           0
router violations                                              0
cells (fill and taps aside)      39,109         40,459         40,459
cell area                        5,240 um2      5,461 um2      5,461 um2
utilization                      61.5%          64.0%          64.0%
signal wire length                              178,504 um     121,949 um
vias                                                           344,990
===============================  =============  =============  =============

The final figures are the stock report's, which reads one SPEF for both
corners. Sign-off's own timing of the same layout passed all 30 slack items
in both modes at SS and FF.

Sign-off
--------

``signoff run`` on this layout passed 25 checks and failed four. Size,
equivalence and the synthesized half of gate simulation found no
synthesized netlist, and the record check found no row for the tile in the
recorded figures. Timing, electrical, clocks, routing, DRC, LVS, power and
IR drop passed. The rows stand in ``signoff/pending``.

===============================  ==============
Sign-off figure                  Value
===============================  ==============
setup slack, func, SS            +4.2 ps
hold slack, func and shift, FF   +3.6 ps
hold slack, SS                   +14.6 ps
clock latency                    298 ps
clock skew                       78 ps
register skew at ports           40.6 ps
clock slew (TT)                  51.4 ps
power, workload                  20.5 mW
leakage, TT                      0.078 mW
static IR drop                   0.40% (2.8 mV)
DRC violations                   0
===============================  ==============

Not checked
-----------

The Vt recovery stage was not run on this database. The views were written
from it, but they belong to an RTL revision that is no longer current.
