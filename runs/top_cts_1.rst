srq_top clock tree and global route 1
=====================================

The new back-end stages of the top were tried on the placed database of
``top_place_1`` (second run, the RTL before the smaller M-step), through the
clock tree and global route only. The tree was built three times with ``make
srq_top-cts`` and timed with ``make srq_top-report-cts``, on eight threads
pinned to CPUs 4 to 11. The stages were run with ``-o build/srq_top/stamp/place``
so that the changed floorplan keys did not place the old RTL again. Setup repair
was left out with ``SETUP_SLACK_MARGIN=-1500`` on the command line, since the
-1.2 ns paths of this RTL are the RTL's to fix and repair would have run for
hours. Hold repair ran as in the flow.

Timing below is with propagated clocks, placement parasitics and clock wires
estimated on M5, read from the committed constraints as sign-off reads them.

Clock tree
----------

In the first tree the builder put the nine SRAMs, the sixteen tiles and the
179 clock gates on one macro tree, and padded the register tree with 163 delay
buffers to meet the tiles' 271 ps of internal insertion delay. The registers
came out between 931 and 1,188 ps at SS, 1,073 ps on average, and the SRAMs
on the macro tree ahead of their flops. The tree's latency report, FF to SS::

   502.19         network latency update_seq.mstep.g_carry_inverses[31].value[27]$_DFF_P_/CLK
          1186.76 network latency update_seq.mstep.det_c21[25]$_DFF_P_/CLK

Hold repair then stalled at -182.8 ps with 54 buffers, and the worst hold
endpoint at the start was the scan enable::

  0 |  0 |  0 | 0 | +0.0% | -825.190 | -5293308.000 | update_seq.mstep.unscaled_b27[36]$_DFF_P_/SE

``scan_en`` has an input delay on each clock. With the tree built, its
fabric-clock delay was checked against the core flops, 800 ps later in the
core tree. ``flow/srq_top/scan_enable.tcl`` now holds the flow's own
exceptions on the enable: the setup false path, as the tile's flow has it,
and a hold false path from each clock's delay into the other clock's flops.
The floorplan and the clock tree stage both source it. Sign-off is unchanged,
since its constraints hold ``scan_en`` by case analysis in both modes.

``flow/srq_top/macro_clocks.tcl`` (``PRE_CTS_TCL``) now takes the SRAMs' and
the tiles' clock pins off the net for the build. ``flow/srq_top/clock.tcl``
hangs each SRAM pin on the register leaf whose driver is nearest, and clocks
each tile through a chain of BUFx12, one every 80 um, from the tree net at
which the tile's registers come out nearest the mean of the top's registers
at SS. The pick is corrected from the measured arrival for up to eight passes.
A first version fed each tile from a buffer halfway along a long wire from
the tree net. The wires slowed the register tree by 24 ps and hold before
repair came to -232 ps, against -162 ps with the chains, which start at the
tree net's driver and load it with one pin.

===========================================  =================  =================
Figure (third tree)                          SS (WC)            FF (BC)
===========================================  =================  =================
register insertion, min / mean / max         664 / 800 / 893    393 / 470 / 554
tile pins                                    512 to 602         318 to 377
tile registers against the register mean     -17 to +73         -6 to +53
SRAM clock pins against the register mean    +30 to +98         +14 to +79
setup WNS / TNS                              -1,251.6 / -982 ns -418.1 / -13.7 ns
hold WNS / TNS                               0.0 / 0            -2.6 / -0.05 ns
hold in shift (scan flops' SE at 1)          met                met
===========================================  =================  =================

Tile insertion is the mean of ``min_clock_tree_path`` and
``max_clock_tree_path`` in the tile's views (271.4 ps at SS, 145.6 ps at FF).
The two late tiles are ``g_row[7]`` of both columns, at the north end, where
no tree net is early enough within 400 um. The SRAMs come out with their leaf's
flops, which are late against the mean of all registers. Of the 516 ps that
``report_clock_skew`` gives at SS, most is the early clock of a clock gate's
own pin; between registers the spread is 229 ps, mostly between gated and free
branches.

Hold repair put in 7,678 buffers in 134 s, nearly all on scan inputs, and the
whole stage (resizing, legalization, tree and repair) took 16 min 22 s. The
flow's own hold slack was +9.66 ps. The report's -2.6 ps at FF is on IQ ports
into the tiles::

  g_column[1].g_row[1].tile/iq_qubit[2] (srq_tile)  442.77  440.15   -2.62 (VIOLATED)

Its input delays count from the register nearest the mean, which the report
picks after repair, 12 ps from the one that repair worked to.

Clock slew
----------

At TT the worst register clock pin had 215.5 ps against the 60 ps limit, and
528 of 12,277 pins were over it::

  clock slew 215.5 ps, worst of 15844 pins, at update_seq.mstep.refine8\[62\]$_DFF_P_/CLK

The leaf buffer stood at (138, 614) um and its twelve flops at (162 to 188,
713) um, in the channel between two east tiles, 139 um of wire away. On 112
clock nets the driver stood more than 30 um from the flops. ``clock.tcl`` now moves every
leaf buffer more than 20 um from its flops onto the flop nearest their centre,
with the builder's dummy loads. On a copy of the third tree this left 90 pins
over 60 ps and a worst of 169 ps, on eight nets that drive buffers and flops
together. ``clock.tcl`` also runs ``repair_design`` ahead of repair now: after
the third tree, 98 pins broke the 320 ps slew limit at SS, the worst on clock
gate enables::

  update_seq.mstep.g_gate[8].gate.icg/ENA  320.00  782.83 -462.83 (VIOLATED)

Neither change has been through a whole stage on this database.

Global route
------------

``make srq_top-grt`` started from the third tree with the M7 bands as routing
obstructions, signals on M2 to M7 and clocks on M5 and M6. It did not converge
and was stopped after 15 of the 30 extra iterations (about 20 minutes):

=================  ==================  ================
Extra iterations   Congested gcells    Total overflow
=================  ==================  ================
5                  11,691              37,706
10                 10,956              27,309
15                 9,552               47,669
=================  ==================  ================

``runs/srq_top_congestion.png`` shows the markers of iteration 15 over the
tree's database, drawn by ``flow/srq_top/image.tcl``. The overflow lies in
the spine beside the SRAMs (y = 186 to 330 um and 390 to 630 um) and over the
tiles of rows 2 and 3. At iteration 10, 3,114 of the overflowing gcells over
the tiles had no vertical capacity and 835 no horizontal capacity. The nets
there join cells that placement had put into the channels between tile rows,
far from the spine, as in this one, whose two pins sit at y = 511 and 610 um,
30 um into the west column::

  place31843/Y BUFx6f_ASAP7_75t_L 68742 610470
  _129633_/B XNOR2x2_ASAP7_75t_R 69606 511110

Over a tile only M7 is free, and a third of it is in the bands. The spine
held 84% of its area in cells here, so the placer spilled into the channels.
Soft blockages over the channels of the two tile columns, as over the
port-buffer strips, were tried on the smaller RTL and taken out again when its
placement diverged. The divergence had another cause (the placer's step
bound, see ``config.mk``), and the blockages have not been tried since, so
the floorplan is as it was. The RTL with the smaller M-step has about 30%
less cell area to put in the same spine.

Not checked
-----------

Setup repair was not run, and the setup figures are those of the old RTL.
Global route did not finish, so no global-route parasitics, timing or antenna
figures exist, and ``srq_top-report-grt`` and ``srq_top-image-grt`` have not
run. The leaf move and ``repair_design`` in the tree stage were not run through
the tree stage on this database. Detailed
routing, the final stage and the views were not started.
