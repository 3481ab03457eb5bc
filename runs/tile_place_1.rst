srq_tile placement 1
====================

The tile was taken through synthesis, floorplan and global placement at full
size and 941 ps with ``make tile-ci tile-report tile-image``. Synthesis ran at
the slow corner with RVT first and LVT and SLVT available, ``-noabc`` and no
adder map. Every flop was swapped for a scan flop at the floorplan and
stitched into four chains after the first placement. Timing below is the
functional mode at SS (WC libraries) on the global placement, with the
clock gates, the scan flops, 5% derates and 28 ps of setup uncertainty, and
ideal clocks.

Results
-------

=================================  ==================  ==================
Figure                             First RTL revision  Current RTL
=================================  ==================  ==================
cells after synthesis              34,394              33,579
flops (all SDFHx1 after the swap)  4,404               4,404
clock gates (ICGx1)                57                  57
cell area, synthesized             4,500 um2           4,413 um2
cell area with scan flops          4,821 um2           4,734 um2
die (square)                       93.42 um            92.61 um
core (square)                      91.26 um            90.45 um
utilization at floorplan           57.9%               57.9%
scan chains                        4 x 1,101           4 x 1,101
setup WNS, placed                  -13.0 ps            -22.4 ps
setup TNS, placed                  -13.6 ps            -30.5 ps
failing endpoints                  2                   2
hold WNS, ideal clocks             +3.0 ps             +1.5 ps
RVT / LVT / SLVT cells             78.0 / 8.3 / 13.7%  77.5 / 7.4 / 15.1%
leakage, TT                        51.6 uW             54.4 uW
leakage, SS                        348 uW              363 uW
=================================  ==================  ==================

The RTL changed between the two runs, and the content keys reran synthesis,
floorplan and placement on their own. The figures of the current RTL are the
run's result. Timing at the floorplan (wire load only) had no violation, and
timing-driven global placement kept 3% of buffering and sizing.

From the placement report (``report_placed.log``)::

  tns max -30.47
  wns max -22.41
  Design area 4772 um^2 58% utilization.

The ten worst paths all end in the evaluator lanes:

==============================  ==============================  ========
Start                           End                             Slack
==============================  ==============================  ========
lane 0 ``delta_i_r4[4]``        lane 0 ``p_low_i_r5[21]``       -22.4 ps
lane 0 ``delta_i_r4[4]``        lane 0 ``p_low_i_r5[20]``       -8.1 ps
lane 0 ``delta_q_r4[1]``        lane 0 ``p_high_q_r5[18]``      +0.4 ps
lane 2 ``inv_b_r2[2]``          lane 2 ``u_high_q_r3[14]``      +1.8 ps
lane 2 ``delta_q_r4[3]``        lane 2 ``p_low_q_r5[20]``       +1.9 ps
lane 0 ``delta_i_r4[4]``        lane 0 ``p_low_i_r5[19]``       +2.3 ps
lane 0 ``delta_i_r4[4]``        lane 0 ``p_high_i_r5[18]``      +5.7 ps
lane 0 ``delta_q_r4[1]``        lane 0 ``p_high_q_r5[20]``      +7.1 ps
lane 0 ``delta_i_r4[4]``        lane 0 ``p_high_i_r5[19]``      +8.3 ps
lane 0 ``p_high_q_r5[2]``       lane 0 ``quotient_r6[23]``      +10.6 ps
==============================  ==============================  ========

Diagnosis
---------

The worst path is the R4 to R5 product ``delta_i_r4 * trunc_u_low`` of
``srq_qf_eval`` (13 by 10 bits). It spends 126 ps in the scan flop's
clock-to-QN, at a fanout of 7 with a placement buffer (BUFx5) driving 18
more loads for another 63 ps, and then 700 ps in the partial-product
XNOR2 cells, the MAJx2 and AO21/OA211 compressor and the final carry chain.
Each bit of ``delta_i_r4`` and ``delta_q_r4`` feeds the partial products of
both the low and the high half of the truncated form, so its register drives
about 25 inputs. The same shape sets the third to ninth paths, and the R2 to
R3 products of ``inv_b_r2`` are next.

The path is in the RTL's pipeline, not in the floorplan. The change that
fixes it without adding latency is to register ``delta_i`` and ``delta_q`` at
R4 in two copies, one for the ``trunc_*_low`` products and one for the
``trunc_*_high`` products (kept apart as the R1 qubit index is). That removes
the placement buffer and about half of the register's load, which is worth
about 60 to 80 ps at SS. If that is not enough after the clock tree, the
reserved fourteenth stage can take the carry-propagate addition of the R5
products, with the sum of the four products in carry-save form at R5.

The placed WNS is within the stage target of -47 ps. The placed tile has
SLVT on 15.1% of its cells and RVT on 77.5%, inside the specification's mix
before any recovery.

Checks
------

``make tile-check`` passed: no unconstrained endpoint, no name that matches
nothing, no macro and every supply pin connected, in func and in shift, and
the floorplan check passed (57.86% at the floorplan, square outline, pin
sides, four chains of 1,101 flops, M2 to M6 routing, supply pins on M6).
``signoff run --early`` gave SIGNOFF PARTIAL with lock, placement (taps),
exceptions, constrained and sdc passing in both modes.

Not checked
-----------

Timing here uses ideal clocks and placement parasitics. Clock tree, hold
repair of the shift paths, routing and extraction were not run. In shift mode
the flow's own check holds the scan flops' SE pins at 1 in place of the
``scan_en`` port, because OpenSTA passes no clock edge through an ICG whose SE
is held at 1. The fault of ``signoff/srq_tile.toml`` was not run through
signoff. Its damage, applied by hand to a copy of the placed DEF, made the
floorplan check fail as intended::

  FAIL: iq_i[0] is on the east edge, not the west edge
  tile floorplan check failed: 1 faults in /tmp/fault.def
