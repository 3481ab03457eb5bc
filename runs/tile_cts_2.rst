srq_tile clock tree 2
=====================

On the routed tile of the first route, the tree's own pins were measured at
TT with the final SPEF (``report_clock_slew`` in ``flow/lib/report.tcl``)::

  clock slew 63.0 ps, worst of 5718 pins, at clkbuf_4_7_0_param_file.g_record\[1\].gate.gated_clk/A

Sign-off's clock check passed at 51.4 ps, since it reads the register clock
pins, but the inputs of the first level under the larger clock gates were
over the 60 ps limit. The builder drives each of those levels (16 BUFx12)
from one BUFx8 behind the gate. ``clock.tcl`` now swaps every tree buffer
that drives more than eight buffers for a BUFx16f, ahead of repair. A first
attempt upsized the clock gates and changed nothing, because each gate drives
only that one BUFx8. Swapping after the parasitics were estimated stopped the
flow with ``[ERROR EST-0104] inconsistent parasitics state``, so the swap now
comes first.

The tree was rebuilt on the current RTL with ``make tile-cts tile-report-cts``
(18 buffers swapped):

===============================  ================  ================
Figure (flow, placement RC)      Tree 1            Tree 2
===============================  ================  ================
worst tree pin slew, TT          51.3 ps           43.4 ps
pin                              gated BUFx12      root buffer
setup WNS at SS                  -2.15 ps          -2.15 ps
hold WNS, SS and FF              +9.34 ps          +9.06 ps
shift hold WNS                                     +9.06 ps
hold buffers                     2,310             2,440
RVT / LVT / SLVT                                   78.3 / 7.7 / 13.9%
leakage at TT                                      64.0 uW
===============================  ================  ================

Not checked
-----------

This tree was not routed or signed off. The routed figures of the leaf
levels come from the first route only.
