srq_top CTS 5: the tree builder's delay chains and the clock gates' balance
=========================================================================

Probes of the top's clock-tree and global-route stages on the placement of
``make signoff`` 5 (commit 41a96d7, ``3_place.odb`` of its base variant,
the tile views of the same run), each in a scratch folder, while
``make signoff`` of dbe9bba went on. None of this is a ``make signoff``
run, and none of it was routed in detail.

=========  ==========================================================  =========================
Probe      What ran                                                    Threads
=========  ==========================================================  =========================
cts8       the tree and global-route stages with dbe9bba's scripts      7 on CPUs 8-14
cts9       the tree builder alone (``POST_CTS_TCL`` empty)              3 on CPUs 12-14
cts10      cts8 with ``flow/srq_top/gate_balance.tcl``, gates alone      3 on CPUs 12-14
cts11      cts10 with the leaves under the gates balanced too           3 on CPUs 12-14
cts12      cts11 with skew.tcl's moves bounded by leaf (commit 9357e8c)   3 on CPUs 12-14
=========  ==========================================================  =========================

Where the skew comes from
-------------------------

Each clock gate's registers were read at SS (midpoint of early and late
arrival) on the tree builder's own result (cts9) and after the whole stage
of cts8. The spread between the gates is the builder's:

=========================================  ======================  ======================
Figure                                     builder alone (cts9)    after clock.tcl (cts8)
=========================================  ======================  ======================
core_clk registers, mean arrival            762.2 ps                829.4 ps
clock gates' register means from the mean  -57.2 to +95.6 ps       -45.7 to +95.5 ps
=========================================  ======================  ======================

The builder balances the 190 gates on its macro tree by the insertion delay
it expects below each, with chains of ``delaybuf_*`` (BUFx12, about 35 ps
each at SS). Traced from the root on cts8's tree, the small M-step gates hang
behind up to nine of them: ``update_seq.mstep.g_gate[7]`` (14 registers)
takes its clock at 822 ps through ``delaybuf_33`` down to ``delaybuf_26``,
which start at 495 ps, and its registers come 95.5 ps after the mean; the
gate of 652 registers in ``stats_update`` takes its clock at 573 ps with no
delay buffer, and its registers, 235 ps below it, come 20.9 ps before the
mean. So the chains are too long above the small gates: the late M-step gates
that top_cts_4 left as the cause of the setup misses are made by the builder,
and ``clock.tcl``'s leaf moves and long-wire buffers add little.

The change
----------

``flow/srq_top/gate_balance.tcl``, called in ``clock.tcl`` after the
long-wire buffers and before the macros and port registers are hung, groups
the core_clk registers by what clocks them last (a gate, or the tree net of
ungated registers) and, in passes on the arrivals that the last pass left:
removes a delay buffer where 80% of the registers below it lie later than
its delay less 10 ps (loads joined to its input net, kept within 50 um);
hangs a late group higher up its own path, within 50 um; and puts BUFx12
ahead of a group that lies 25 ps or more early. On the builder's tree alone
(cts9's database, 119 s) it took the groups from -57.2/+95.5 to -24.8/+43.9
ps around the mean, and the register-weighted mean distance from 28.7 to 12.3
ps. The groups left late were ungated tree nets of the builder's register tree
(+21 to +44 ps), whose higher nets lie 60 um or more away.

Result, gates alone (cts10)
--------------------------

In cts10 it ran on the tree after the leaf moves: 401 groups from -70.2/+94.5
to -24.7/+70.5 ps, mean distance 29.5 to 12.3 ps, with 9 delay buffers
removed, 63 groups hung higher and 147 buffers inserted. After the whole stage
(macros hung, port registers, ``skew.tcl``, repair) the gates' register means
lay from -27.6 to +41.7 ps around 827.7 ps, and ``skew.tcl`` moved 130
registers where cts8's moved 322.

=============================  ======================  ======================
Figure (flow's own reports)    cts8 (dbe9bba)          cts10 (gate balance)
=============================  ======================  ======================
tree stage, setup              -22.77 ps               -18.43 ps
tree stage, setup TNS          -219.4 ps               -58.7 ps
tree stage, hold               -80.78 ps, 1 buffer     -10.03 ps, 590 buffers
global route, setup            -32.16 ps               -17.41 ps
global route, setup TNS        -133.0 ps               -68.1 ps
global route, endpoints        13                      7
global route, hold             +9.79 ps, 375 buffers   +9.61 ps, 293 buffers
cells after global route       89,560                  89,494
=============================  ======================  ======================

cts8 reproduces top_cts_4 (-22.77 ps after the tree), so dbe9bba's scripts
run clean on this placement. In cts10 the worst path at global route is
``update_seq.stats_update.digit3[7]`` to
``g_accumulate[1].g_field[3].term[15]``, clocked at 852.3 and 850.6 ps: no
skew is left on it, and the rest is the data path. The balanced tree needs
more hold buffers at the tree stage, since paths between gates lose the hold
room that the skew gave them. Clock slew of the inserted buffers, the
detailed route and sign-off were not read.

Result, with the leaves under the gates (cts11)
-----------------------------------------------

cts10's worst paths at global route, read again with placement parasitics,
included ``stats_update.shift[5]`` (842.9 ps) into ``decayed4[174]``
(778.7 ps): 64 ps of skew inside the gate of 652 registers, whose leaves
spread over 68 ps. So the early-side rule was extended to each buffered leaf
below a gate (the input of a buffer that drives registers), counted with what
the same pass did above it; this is the version committed. On the builder's
tree alone it took the leaves under the gates from -67.2/+95.8 to
-24.6/+45.9 ps and the mean distance to 11.5 ps. In cts11 the leaves under
the gates went from -66.1/+105.5 to -23.8/+47.0 ps and the groups as in
cts10 (mean distance 10.3 ps), with 199 buffers inserted; ``skew.tcl`` then
moved 103 registers.

=============================  ======================  ======================  ======================
Figure (flow's own reports)    cts8 (dbe9bba)          cts10 (gates)           cts11 (gates, leaves)
=============================  ======================  ======================  ======================
tree stage, setup              -22.77 ps               -18.43 ps               -22.76 ps
tree stage, setup TNS          -219.4 ps               -58.7 ps                -171.5 ps
tree stage, hold               -80.78 ps, 1 buffer     -10.03 ps, 590 buffers  -8.69 ps, 93 buffers
global route, setup            -32.16 ps               -17.41 ps               -10.02 ps
global route, setup TNS        -133.0 ps               -68.1 ps                -25.3 ps
global route, endpoints        13                      7                       4
global route, hold             +9.79 ps, 375 buffers   +9.61 ps, 293 buffers   +10.01 ps, 275 buffers
global route, overflow         0                       0                       0
cells after global route       89,560                  89,494                  89,543
=============================  ======================  ======================  ======================

Read with placement parasitics on cts11's global-route database, the paths
from ``shift[*]`` into ``decayed4`` now see 14 to 24 ps of skew, and the
worst ones left run from ``stats_update.digit3[7]`` (832.4 ps) and
``digit3[1]`` (834.2 ps) into the accumulator terms (817 to 822 ps): 10 to
15 ps of skew and a data path that the repair at global route did not
shorten further. The detailed route, the ECO and sign-off were not run on
any of these probes: ``make signoff`` of dbe9bba held twelve CPUs and up to
35 GB through its detailed route and ECO route, so no probe route fitted
beside it.

Bounded register moves (cts12)
------------------------------

``make signoff`` of dbe9bba (top_route_6) showed that ``skew.tcl`` had
moved 74 ``cross_pair`` registers onto one leaf, which drove them with
158 ps of slew at TT. With a leaf taking two moved registers at most and
none past 45 ps of slew in the flow's estimate, cts12 (gate balance with
leaves, as cts11) moved 55 registers, two of them back for slew; the
estimate at SS read 43.3 ps at most on any register clock pin after the tree
stage, against 59.2 ps in cts11 and 115.5 ps in top_route_6's tree stage.
Tree stage: setup -24.19 ps (TNS -240.2), hold -8.69 ps after 189 hold
buffers. Global route: setup -10.62 ps (TNS -24.8, 5 endpoints), hold
+10.04 ps after 325 hold buffers, no overflow. This is the tree that
the flow now builds.

Tried and not kept
------------------

A setup repair by sizing in the ECO (``repair_timing -setup`` after the Vt
swaps, on make signoff 5's routed top): with buffering it stopped with
RSZ-0074 (no global route for the routed nets in that session), and with
only Vt swaps and upsizing it resized nothing in seven iterations and then
stopped with RSZ-0074 as well. It is not in the flow.
