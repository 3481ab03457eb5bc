srq_top route 3: make signoff
=============================

The frozen top RTL (commit 9f26079) built by ``make signoff`` from
synthesis to GDS, ECO and hand-off views, with every check of that target
after it. Two invocations made it:

- ``make signoff`` of commit db73be7, on twelve threads pinned to CPUs 0
  to 11 (``SRQ_TOP_THREADS=12 SRQ_TOP_CPUS=0-11``), ran the tile's views
  again (the tile's stages were current by their keys and were not run),
  then the top's synthesis, floorplan, placement (``top_place_3``), tree,
  global and detailed route and final stage, and stopped in the ECO stage
  on a script fault (a path point on a port).
- ``make signoff CHECK_CPUS=0-14`` of commit 36286a4, which fixed that
  fault, found the top's stages before the ECO current by their keys, ran
  the ECO, the views and then every check, three at a time.

Clock tree and routes
---------------------

=============================================  ================
Figure                                         Value
=============================================  ================
tiles against the registers they talk to        within -13.9 and +29.5 ps (SS)
SRAMs against the registers they talk to        within -10.1 and +13.7 ps (SS)
core_clk port registers against their mean      within -22.0 and +15.5 ps (SS)
setup / hold after the tree's repair            +15.4 / +6.5 ps (76 hold buffers)
global route overflow                           0
setup / hold after global route's repair        +19.7 / +10.0 ps (estimate)
detailed route                                  40 min, 6 iterations, 0 violations, 35.4 GB
=============================================  ================

The figures up to global route are the flow's own, with placement or
global-route parasitics and the flow's hold margins (``hold_margins.tcl``).

ECO
---

Against the routed extraction, the flow's constraints and its hold margins,
the final database read -65.6 ps of setup at SS (TNS -126.3 ps). The
threshold-voltage swaps of ``eco.tcl`` (76 cells, 2 put back for hold) took
it to -9.5 ps on one endpoint by that reading. Sign-off reads +10.6 ps.

Sign-off
--------

``signoff run signoff/srq_top.toml --record`` (``signoff_srq_top.txt``):
SIGNOFF FAIL, 25 checks passed. Failed: ir, clocks and record, each only
because its pending row had nothing left under it (rows removed since);
open: slack, electrical, rtl. With the rows removed, ``signoff run
signoff/srq_top.toml --only ir,clocks,record`` on the same files passed ir
and clocks; its record check gave an error, since a run of chosen checks
gives no figures to compare. The record check has not run in a full run
since the top's figures were written to ``runs/signoff.csv``.

=============================================  ================
Figure                                         Value
=============================================  ================
setup at SS, func                               +10.6 ps
output setup at SS, func                        +39.8 ps (north tile LLR outputs)
hold at SS / TT / FF                            -15.9 / -8.6 / -17.2 ps (23 / 18 / 91 endpoints)
port-register skew, core_clk, SS               40.8 ps (at most 47.05)
clock-pin slew at TT                            41.0 ps (at most 60)
slew                                            323.9 ps against 320 on one pin
static IR drop                                  2.31% VDD, 1.90% VSS (at most 2.5%)
power (TT, workload)                            406.4 mW
synthesized cells (size check)                  50,544 (at most 54,000)
DRC                                             pass (427 of 2,132 windows)
LVS, routing, grid, levels, goals, faults       pass
=============================================  ================

The SS hold misses are scan paths into the sequencer's record register
(``update_seq.upd_class[1]`` to ``update_seq.record[35]/SI``); the FF misses
run from the IQ ports into the north tiles (``iq_valid[7]`` to
``g_column[0].g_row[7].tile/iq_valid``). The flow repaired hold to 10 ps by
its own reading at its two corners (SS and FF); why sign-off reads these
paths shorter was not looked into in this run.

Other checks of ``make signoff``
--------------------------------

================================  ==============================================
Check                             Result
================================  ==============================================
``signoff-tile``                  SIGNOFF PASS (28 passed)
``fourstate``                     pass, tile and top
``scan-shift-tile``               pass, 4 chains
``scan-shift-top``                pass, 20 chains
``clock-tree-tile``               pass
``clock-tree-top``                pass; worst slew 118.3 ps at SS on a macro chain's inner net
``flat-timing``                   fail (below)
================================  ==============================================

``make flat-timing`` (both levels' netlists and every copy's parasitics)::

  corner mode     setup WS    setup TNS    hold WS     hold TNS
  SS     func       -28.18       -40.24     -15.90      -156.15
  SS     shift      257.93         0.00    -223.48    -27238.10
  FF     func       210.56         0.00     -22.59      -762.61
  FF     shift      547.46         0.00    -121.91    -14246.56

The enable tree now meets shift setup (+257.9 ps; -3,274 ps on
``top_route_1``). Its fast arrival leaves the top's own clock gates
(``core_regs.g_scale[*].gate.icg/SE``) 223.5 ps short of hold at SS in
shift, which the flow's hold repair, run in func with the enable free, did
not report. Flat func setup (-28.2 ps) and FF hold (-22.6 ps, IQ ports into the
north tiles) read worse than sign-off's through the tile's views.

Pictures: ``srq_top_place.png`` (this run's placement) and
``srq_top_route.png`` (its final database).
