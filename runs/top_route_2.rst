srq_top route 2 (failed in the final report)
============================================

``make signoff`` of commit 848546e (the check targets of commit 58f98bc),
with the placement of ``top_place_3``, on eight threads pinned to CPUs 0 to 3
and 12 to 14. The tile stages were current and were not run again. The run
stopped in the final report, so it has no sign-off result. Its tree, global
route and detailed route decided the next run's settings, which differ from
it only in the SRAMs' power grid and the thread count.

Clock tree
----------

The macro chains of ``tree.tcl`` (BUFx16f every 100 um) brought every tile
within 18 ps of the mean arrival of the top registers that it talks to, the
north row included (+7.0 and -3.5 ps; 137 to 174 ps late with BUFx12 every
50 um), and every SRAM within 12.4 ps. ``port_clocks.tcl`` moved 7 of the 9
core_clk port registers and left them within 22 ps of their mean (SS,
placement parasitics).

==========================================  ================
Figure                                      After the tree's repair
==========================================  ================
setup WNS at SS (margin 20 ps)              +17.4 ps
hold WNS at FF (margin 10 ps)               +7.9 ps
hold buffers                                40
cells resized (of them to a faster Vt)      1,281 (1,106)
==========================================  ================

Global and detailed route
-------------------------

Global route ended with no overflow; its repair left setup at +5.9 ps and
hold at +10.0 ps (18 more hold buffers). Detailed route ended clean after
five iterations (18,024, 2,760, 2,118, 128 and 0 violations) in 1 h 7 min,
with 34.1 GB at its peak.

Failure
-------

The final report's drop analysis stopped::

  [WARNING PSM-0038] Unconnected shape on net VDD at (113.880um, 341.664um) - (122.144um, 341.760um), layer: M4.
  ...
  [ERROR PSM-0069] Check connectivity failed on VDD.

All 330 unconnected shapes are VDD pins of the six register files
(``g_stats_sram[0]`` to ``[5]``). This run's SRAM grid had M6 straps of its
own over each SRAM. The core grid's M6 straps then stopped at the SRAMs'
halos, and the M7 straps, a VDD and VSS pair every 12.3 um between the
syndrome bands, pass beside the 8.36 um register files rather than over
them, so nothing joined their M6 straps to the mesh. On ``top_route_1``,
without those straps, the core's M6 crossed the SRAMs and met their M5
straps. The SRAM grid went back to that (commit db73be7).
