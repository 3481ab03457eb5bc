srq_tile clock tree 1
=====================

The tile was taken from its global placement through legalization and the
clock tree with ``make tile-cts``, on eight threads pinned to CPUs 4 to 11.
The tree is built by the flow's ``clock_tree_synthesis`` from RVT BUFx4, BUFx8
and BUFx12, with clock wires estimated on M5. ``flow/srq_tile/clock.tcl`` then
frees ``scan_en``, reads the functional constraints again so that the port
budgets count from the mean clock arrival, and repairs setup and hold at the
slow (WC) and fast (BC) corners with a hold margin of 10 ps. Three runs were
made. The RTL of ``srq_qf_eval`` changed between the first and the second.

First run
---------

Repair after the tree made no move at all, and stopped on the scan enable::

  worst slack max -15861.14
  g_lane[2].lane.ut_r4[7]$_DFF_P_/SE    320.00 30604.75 -30284.75 (VIOLATED)
  [WARNING RSZ-0062] Unable to repair all setup violations.

``scan_en`` is held by case analysis from synthesis to the tree. Port
buffering and ``repair_design`` skip a constant net, so the port drove all
4,600 SE pins and the clock gates on one unbuffered net. Once it was freed,
its slew was 30 ns. ``clock.tcl`` now runs ``repair_design`` right after the
constraints are read again, which put 212 buffers on two nets.

Second run
----------

With the enable buffered, setup was -749 ps before repair and repair was
still at -146 ps after 720 passes, all on SE pins. The functional constraints
give ``scan_en`` half of the 941 ps period, but the enable only changes in
shift, where it has 2.5 ns of the 5 ns period and is timed by the shift
mode. The flow's session now sets ``set_false_path -setup -from scan_en``
after the constraints are read. Its hold paths stay in, so they are repaired.
The exception lives in the flow script, not in the committed constraints.

Third run
---------

===============================  ================  ================
Figure                           Before repair     After repair
===============================  ================  ================
setup WNS at SS (flow)           -107.8 ps         -2.15 ps
setup TNS at SS (flow)                             -3.73 ps
setup endpoints failing          124               2
hold WNS, SS and FF (flow)       -66.4 ps          +9.34 ps
hold endpoints failing           1,742             0
hold buffers                                       2,310
area                             5,043 um2         +3.2%
legalization, max displacement                     2.5 um
===============================  ================  ================

Setup repair was almost all Vt swaps (463 of 479 resized cells). Nearly all
hold repairs are on scan paths (SI pins), where neighbouring flops of a chain
sit behind different clock gates. The tree's report gives 247 ps of setup
skew between a register and a clock gate's own clock pin, which is the gate's
early clock and not a register-to-register skew.

Clock slew at TT was measured on the previous revision's tree with placement
parasitics and the M5 estimate: 27.6 ps at the worst register clock pin,
28.4 ps at a clock gate, and 51.3 ps at the inputs of the BUFx12 that one
gated clock (``g_lane[0].lane.g_gate[2]``) drives. The limit is 60 ps.

Not checked
-----------

Figures are the flow's own, with placement parasitics. The shift mode was
timed only through the freed enable in the functional session.
