srq_tile route 2
================

The tile was routed again on the current RTL (commit 6f81f5b, the register
copies in ``srq_qf_eval``) with ``make tile-final``, from the clock tree of
the second clock tree run, on eight threads pinned to CPUs 4 to 11. Nothing
in the flow changed from the first route.

===============================  =============  =============
Figure                           Route 1        Route 2
===============================  =============  =============
RTL                              earlier        6f81f5b
setup WNS at SS (flow)           +4.17 ps       +10.11 ps
hold WNS (flow)                  +2.38 ps       +3.98 ps
setup slack (sign-off)           +4.2 ps        +10.1 ps
hold slack (sign-off)            +3.6 ps        +0.4 ps
cells (flow report)              40,459         38,649
cell area                        5,461 um2      5,392 um2
utilization                      64.0%          64.0%
RVT / LVT / SLVT                 75.3 / 9.7 /   77.4 / 7.5 /
                                 15.1%          15.1%
leakage, TT                      77.4 uW        73.4 uW
power, workload (sign-off)       20.5 mW        19.9 mW
static IR drop (sign-off)        0.40%          0.55% (VSS)
router and DRC violations        0              0
===============================  =============  =============

Sign-off (``signoff_srq_tile.txt``, run 2) passed 23 checks, including size,
equivalence, RTL matching, gate simulation on both netlists, coverage,
mutants, slack in both modes at SS and FF, DRC and LVS. Two real misses
remain, both small:

- Port skew at SS is 47.8 ps against 47.05 ps. Three ``llr_qubit``
  output registers are clocked 48 ps after the mean arrival of the port
  registers. The fix is to balance the port register groups in the clock tree
  script, as for the other port registers.
- The static drop on VSS is 0.55% against 0.5%, at a clock gate's buffer near
  the east edge where the ground straps end. Route 1 read 0.40% on the same
  grid, so the busier clock branch there tips it over. The fix is a strap or
  a feed point at that edge.

The other failures of the run were pending rows that no longer fail, which
have been removed. The figures are recorded in ``runs/signoff.csv``. The Vt
recovery stage was not run on this database.
