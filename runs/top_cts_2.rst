srq_top clock tree and global route 2
=====================================

The top was taken from synthesis through placement, the clock tree and
global route on the RTL with the smaller M-step and the re-pipelined E-step,
with ``make srq_top-grt``, on eight threads pinned to CPUs 4 to 11. The RTL was
the uncommitted working tree on top of commit bd25dd3 when synthesis ran, with
``rtl/srq_booth_multiplier.sv`` new; ``srq_mstep.sv`` and
``srq_stats_update.sv`` have changed again since and were not run. The tile
views were those that the tile's flow had written just before. The flow is
that of ``top_cts_1`` with the tree changes described there, and with setup
repair on.

Placement
---------

The first placement diverged. The placer's wirelength grew 50 times near
iteration 400, cells were thrown over the tiles, and the overflow then held at
0.84 for 3,000 iterations. The same happened at target densities of 0.55 and 0.65, with
soft blockages over the tile channels, with coarser bins and with pin density
left out, and it came out the same on four threads as on eight. With the
step bound lowered from the stock 1.05 to 1.02 the overflow fell steadily, to
0.17 by iteration 1,050. ``config.mk`` sets ``MAX_PLACE_STEP_COEF = 1.02``,
and ``chains.tcl`` passes the bounds to its own quick placement. The
timing-driven placement then took 28 min 46 s, most of it in 14 rounds of
routability inflation, whose last estimate read 15.6% of the gcells
overflowed.

``make srq_top-check`` passed in func and in shift (25 macros, no fault) and
``scripts/check_top_floorplan.py`` passed.

=====================================  ======================
Figure                                 After the tree
=====================================  ======================
cells, macros aside                    68,856
flops                                  7,929
clock gates                            191
tree buffers (clkbuf, clkload)         1,836
tile clock buffers                     54
hold buffers (3,912 of them HB)        3,918
area with macros, utilization          155,884 um2, 81%
RVT / LVT / SLVT                       75.8 / 14.1 / 10.1%
=====================================  ======================

Scan port budgets
-----------------

Setup repair first stalled at -466 ps on ``scan_out[7]``. The chain of the
north-west tile leaves the tile about 416 ps after its clock pin (the tile's
own budget is half the period) and runs 800 um to its pin on the south edge,
which kept half the period for outside. The scan ports carry nothing in
func. ``constraints/srq_top.func.sdc`` now gives the chain ports a tenth of
their chain's period outside in func, and ``signoff/srq_top.toml`` the same
bound. ``scan_en`` keeps half the period. The tree stage was run again from
the same placement with ``-o build/srq_top/stamp/place``, so placement itself
saw the old budgets.

Clock tree
----------

``make srq_top-report-cts``, propagated clocks, placement parasitics:

===========================================  =================  =================
Figure                                       SS (WC)            FF (BC)
===========================================  =================  =================
register insertion, min / mean / max (ps)    746 / 831 / 959    459 / 492 / 651
tile pins (ps)                               548 to 673         335 to 418
tile registers against the register mean     -12 to +14         -11 to +31
the two north tiles (``g_row[7]``)           +109, +114         +68, +72
SRAM clock pins against the register mean    +49 to +97         +19 to +59
setup WNS / TNS, func                        -267.3 / -92.1 ns  met
hold WNS / TNS, func                         met                -43.3 / -0.86 ns
setup WNS, shift                             -188.8             met
hold WNS / TNS, shift                        met                -43.3 / -0.07 ns
clock slew at TT, worst pin                  393 ps
===========================================  =================  =================

The tree and its repair took 15 min 31 s, setup and hold repair 579 s of it,
after 3 min 50 s of resizing and legalization. Setup
repair stopped at -267 ps on the E-step's decay product::

  update_seq.stats_update.decayed4[1][18]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1604.51 1871.79 -267.27 (VIOLATED)

Hold repair ended with ``RSZ-0064`` on two scan inputs, at -43.3 and -23.9 ps,
and the report adds one IQ input of a north tile at -9.1 ps. The worst clock
slew is on a gated leaf net of ``stats_update.g_gate[2]`` whose flops the
builder took from 300 um of the spine (y = 313 to 599 um); it drives a buffer
as well as flops, so the leaf move left it alone.

The shift setup miss is the core reset's bound::

  906.38 ^ input external delay
  ...
  -188.81   slack (VIOLATED)

The reset port's zero input delay counts from the register nearest the mean,
and that register's clock arrival (906 ps) is counted into the path, although
the bound ignores clock latency. Sign-off reads the same constraints, so the
reset bounds need another start point. This is open.

Global route
------------

Global route did not converge, and was stopped after its third round of 30
extra iterations (about 35 minutes). Between rounds the router dropped the
non-default rule of one clock net each time:

==================  ==================  ================
Round, iteration    Congested gcells    Total overflow
==================  ==================  ================
1, 5                587                 1,969
1, 20               429                 2,281
1, 25               11                  196
2, 5                1,275               1,920
2, 25               256                 896
3, 5                509                 1,008
==================  ==================  ================

Against ``top_cts_1`` the overflow fell from about 10,000 gcells to a few
hundred, all between y = 175 and 225 um, at the south end of the SRAM stack
(``runs/srq_top_congestion_2.png``, iteration 25 of the second round). Three
gcells in the west channel, at the corners of ``g_param_sram[0]``'s halo, carry
most of it::

  capacity:24 usage:207 overflow:183 102.0300 196.6500 net:_008200_ net:core_regs.g_scale\[11\].gate.gated_clk ...
  capacity:15 usage:200 overflow:185 102.6000 216.6000 net:core_regs.g_scale\[84\].gate.gated_clk

The rest is vertical, over the SRAM and in the logic column beside it. The
logic south of the stack (the register file's scale registers, 110 clock gates
of six flops, and the AHB side) reaches north past the first SRAM through the
3 um between its halo and the tiles' halos, and over it on M5 and M7 alone.
A lower layer adjustment would not cover a gcell used eight times over, so
global route was not run again. The fix lies in the spine's south end: more
room between the tiles and the first SRAM, or the SRAM stack moved north, and
this changes the floorplan.

Not checked
-----------

Global route did not finish, so there are no global-route parasitics or
timing and ``srq_top-report-grt`` and ``srq_top-image-grt`` have not run.
Detailed routing, the final stage and the views were not started, since the
route has overflow and setup misses by 267 ps. The flow's
``srq_top-report`` of the placed top was not run. The figures come from the
flow's own sessions, not from ``signoff run``.
