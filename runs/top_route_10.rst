Top run top_route_10: release 1.1's top from synthesis
=======================================================

The top of release 1.1 (commit 5f90afa: the 1.1 RTL and the mends of the
window access and ``STATUS``) was built by ``make srq_top-synth`` through
``srq_top-eco`` with the release 1.0 flow, on twelve threads (CPUs 0 to
11), on the tile of tile_route_10 (the tile before the BUFx24 rule of
ff37e29). It started at 20:53 and reached the ECO's Vt recovery at 00:20.
The tools are OpenROAD 26Q2, Yosys 0.69+post and signoff 1.6d. This is a
probe: its tile is not the committed one, and no sign-off ran on it.

============================================  ===================================  ===============================
Stage (flow's reading)                        top_route_10                         top_route_8 (release 1.0)
============================================  ===================================  ===============================
synthesized cells (flow's count)              52,518                               52,080 (top_route_9)
placement, ideal clocks                       setup +0.04 ps (38.7 min)            -22.08 ps (top_route_7)
clock tree, after repair                      setup -54.92 ps, hold -8.81 ps       -24.19 ps, -8.69 ps
global route, after repair                    setup -49.85 ps, 444 hold buffers    325 hold buffers
route                                         52.6 min, peak 35.4 GB               59.6 min, 36.2 GB
final, before the ECO                         setup -51.58 ps, hold -29.79 ps      -30.62 ps, -15.19 ps
ECO swaps                                     167 cells faster, setup -51.6 ps     201 cells, -2.88 ps
ECO clock-pin step                            10 + 12 buffers, setup -51.58 ps     6 buffers, -0.36 ps
ECO hold repair to 15 ps                      hold +15.00 ps                       +15.00 ps
ECO route                                     every signal net, 45 min             54 min
swaps after the ECO route                     374 cells faster, setup -39.1 ps,    setup +7.34 ps, hold +0.07 ps
                                              hold +5.4 ps
============================================  ===================================  ===============================

The swaps and the clock-pin step left the worst setup path where it was,
so its delay is not in the top's own cells. The endpoints below zero after
the swaps at SS, from ``report_checks -format end`` on the swapped
database with the ECO route's extraction (``6_1_fill_unrecovered.odb``),
are all output ports; every register and macro endpoint meets setup, the
worst by 7.85 ps::

  scan_out[5] (output)   1655.68 1694.78  -39.10 (VIOLATED)
  scan_out[4] (output)   1655.68 1680.68  -25.01 (VIOLATED)
  scan_out[7] (output)   1655.68 1660.43   -4.75 (VIOLATED)
  llr_valid[7] (output)  1204.50 1206.40   -1.90 (VIOLATED)
  llr_excited[31] (output) 1204.50 1206.21 -1.71 (VIOLATED)
  llr_excited[28] (output) 1204.50 1205.12 -0.62 (VIOLATED)
  update_seq.stats_update.g_accumulate[0].g_field[5].term[14]$_DFF_P_/D  7.85 (MET)

The three scan outputs end the chains of tile ``g_column[0].g_row[7]``.
In func their budget is the constraints' 2% of the period outside, so the
whole path must fit one core cycle. The tile's view gives 527 to 557 ps
from its clock pin to ``scan_out[0..3]``, about 330 ps of which is the
tile's own clock insertion, and the top then takes 545 to 575 ps over
eight repeaters to the ports::

  579.8  g_column[0].g_row[7].tile/core_clk
  1132.7 g_column[0].g_row[7].tile/scan_out[1]   (arc 552.9 ps)
  1694.8 scan_out[5]                              (8 x BUFx6f/BUFx12f, 562 ps)
  1655.7 required (reference register at 761.5 ps, -28 uncertainty, -18.8 outside)

No change of cell threshold can take that wire's repeaters far below that,
which is why the swaps read the same worst slack before and after. The
rebuilt 1.0 base of top_route_9 stopped the same way (-29.27 ps through
every ECO step), so this is likely its cause too, but that run's paths were
not read. Release 1.0 met these ports; what moved since is not known from
this probe alone (the tile's scan-out arcs of 1.0 are not kept to compare).

The geometry makes the leg long: ``g_column[0].g_row[7]`` stands at
(5.0, 717.1) um, the top of its half-column (rows 4 to 7, joined in row
order), and ``scan_out[4..7]`` leave at the south edge at x = 148.2 to
149.3 um, about 860 um away. ``scan_out[15]``, at the end of the other
column's upper half-column, meets by 0.09 ps only.

Fixes to be judged at placement of the next run, not made here: join each
upper half-column from row 7 down to row 4, so that its chain ends at the
tile nearest the ports and the long leg becomes the chain's input, where
the tile's clock insertion is on the capture side; or end each tile chain
on a flop beside its ``scan_out`` pin, so that the tile's arc loses most of
its 220 ps after insertion. The LLR ports miss by at most 1.9 ps.

Times: synthesis 2.0 min, placement 38.7 min, clock tree 18.1 min, global
route 17.3 min, route 52.6 min, final report 6.5 min. The tile's second
run and a sign-off of it ran beside it on CPUs 7 to 14.

The ECO stage ended with exit status 0, 3 h 41 min after the start of
synthesis. Its Vt recovery swapped 9,113 cells to slower flavours and left
setup at -39.1 ps and hold at +6.1 ps (flow).

``runs/srq_top_route_10.png`` is the routed top before the ECO
(``base/6_final.odb``), drawn by ``flow/srq_top/image.tcl``.
