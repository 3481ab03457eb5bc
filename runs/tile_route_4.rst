srq_tile route 4: pins in bit order
===================================

The tile built again from placement with the pin plan of ``pins.tcl`` that
places every bus in bit order by query (commit 0396869), on synthesis and
floorplan copied from tile_route_3, with four threads on CPUs 0 to 3. It was
built in a folder of its own and is not the tile that the top or sign-off
read. Four threads against tile_route_3's eight, and the tree stage's fix
below, leave the effect of the pins alone unmeasured.

The tree stage crashed twice with signal 11 in ``repair_design``. With the
new placement, ``clock.tcl`` moved seven port registers up the tree (none
before) and then destroyed the leaf buffers that they left idle, through the
database, ahead of the repair. Removing them at the end of the stage instead
let it finish; that is now in ``clock.tcl``.

=============================================  ============  ============
Figure (flow's reports)                         tile_route_3  tile_route_4
=============================================  ============  ============
setup WNS at WC, func                           +7.83 ps      -3.38 ps (2 endpoints)
hold WNS at WC / BC                             +31.2 / +8.6  +33.2 / +12.6 ps
minimum period                                  932.3 ps      944.4 ps
LLR output setup                                +47.5 ps      +87.7 ps
shot_data setup                                 +7.8 ps       +45.6 ps
IQ input setup                                  +206 ps       +213 ps
clock slew at TC (60 ps)                        48.7 ps       50.6 ps
clock skew at TC / WC / BC                      55.5 / 79.7 / 41.7  48.7 / 69.8 / 36.6 ps
cells, area                                     40,169, 5,516 um2  39,901, 5,490 um2
detailed route violations                       0             0
=============================================  ============  ============

The setup miss is inside the tile, ``read_qubit_r1[6]`` to
``g_lane[2].lane.delta_q_high[11]``, and 55 ps of it is clock skew (launch
at 322 ps, capture at 268 ps). The same paths were second worst before, at
+8.74 ps. The final stage now repairs setup by threshold-voltage swaps ahead
of the recovery (``recover.tcl``): run on this tile's final database, 33
cells made faster took setup at WC to +15.0 ps with hold unchanged at
+12.6 ps. ``make clock-tree-tile`` on this build: CLOCK TREE PASS.

Not run on this build: sign-off, flat timing, scan shift and a top built on
its views. The floorplan check passed on its placement and, on a copy with
``iq_i[0]`` and ``iq_i[1]`` swapped (``make tile-fault-pin-order``), failed
with ``iq_i[1] is 0.096 um south of iq_i[0], not 0.096 um north``.
