srq_top placement 1
===================

The top was taken through synthesis, floorplan and global placement with the
flow in ``flow/srq_top`` (``make srq_top-place``, four threads), on the RTL of
commit 049ef6a, with the tiles and SRAMs as macros from their LEF and Liberty
views. The timing below was read from that run's global placement database
with ``flow/srq_top/report.tcl`` (placement parasitics, ideal clocks, SS, 5%
derates). The flow was still being adjusted when the figures were read, so
they are a first look and not a closing figure.

===============================  ========================================
Figure                           Value
===============================  ========================================
die                              235.8 x 818.6 um
tile rows                        every 101.5 um, 7.0 um channels
top's own cells (placed)         107,115 (12,277 flops, 179 clock gates)
utilization                      82%
setup WNS, func, SS              -2,180.8 ps (``scan_out[18]``)
setup WNS inside the M-step      -875.2 ps
setup TNS, func, SS              -534,098 ps
hold WNS (ideal clocks)          -1.1 ps
RVT / LVT / SLVT                 68.2 / 23.8 / 8.0%
===============================  ========================================

The two worst endpoints are the scan outputs of the top's own chains, whose
last flops drive the south-edge pins through the full height of the spine
with no buffering yet. The next hundreds are the M-step's wide products
(``g_scaled[2].triple11``, ``g_scaled[3].product``), 850 to 875 ps short. The
spine column holds 107,115 cells at 82%, far more than the plan's 18,000, so
the M-step's logic is spread over hundreds of micrometres and its stages are
no longer local (design review DR-32).

The placed WNS is far outside the stage target of -47 ps. The cause is the
size of the M-step, not the floorplan, so the fix is the narrower M-step that
DR-32 names, followed by buffering of the scan outputs. Clock tree, routing
and sign-off were not run on the top.
