srq_top placement 2
===================

The top RTL of commit 9f26079 (the M-step at one record every second cycle)
was synthesized and placed with ``make srq_top-grt`` on eight threads pinned
to CPUs 4 to 11, with the floorplan change described below. The tile views are
those of ``tile_route_3``. Timing is the functional mode at SS with ideal
clocks and placement parasitics, read from ``constraints/srq_top.func.sdc`` as
sign-off reads it, by the flow's ``report.tcl``.

Floorplan
---------

Global route of ``top_cts_2`` overflowed at the south end of the SRAM stack,
where the logic south of it reaches north through the 12 um logic column
beside the SRAMs. The logic column is now 30 um (``SRQ_LOGIC_COLUMN``), which
makes the spine 54.72 um and the die 253.80 x 818.64 um, against 235.76 x
818.64. The M9 feed points in ``signoff/srq_top.toml`` follow the new straps.

Placement converged without the divergence that ``top_cts_2`` needed the
lower step bound for: the overflow fell to 0.46 by iteration 710 and the
routability rounds ended with 5.3% of the placer's tiles overflowed, against
15.6% before. Logic now gathers around the SRAM stack and leaves both ends of
the spine nearly empty (``srq_top_place.png``). Some of it sits in the
channels between tile rows 2 to 5.

Synthesis
---------

The netlist is written without ABC's fanout buffers
(``flow/srq_top/synth.tcl``). Placement removed them before this change too,
so the layout does not change with it, only the synthesized netlist: 51,114
cells by sign-off's size check, against 55,740.

Results
-------

==========================================  ================
Figure                                      Placed
==========================================  ================
cells after synthesis (sign-off count)      51,114
cells after placement, macros aside         57,844
area with macros, utilization               154,407 um2, 74%
RVT / LVT / SLVT                            78.7 / 13.1 / 8.2%
buffers added by timing-driven placement    3,466
setup WNS / TNS at SS                       -103.5 ps / -2.98 ns
hold WNS (ideal clocks)                     -3.1 ps
global placement time                       28 min 26 s
==========================================  ================

The failing endpoints, grouped by start and end register::

  37  core_regs.held_address            -> core_regs.resp_rdata
  33  update_seq.stats_update.digit3     -> the E-step's first and second-order terms
  22  update_seq.stats_update.shift      -> update_seq.stats_update.decayed4
  17  update_seq.stats_update.round_index -> update_seq.stats_update.decayed4
  10  update_seq.mstep.weight1           -> update_seq.mstep.y0

The worst is a Booth digit of the E-step's responsibility, whose register
drives about 170 partial-product gates through four placement buffers
(400 ps before the first gate)::

  update_seq.stats_update.digit3[3]$_DFF_P_/CLK -> .../g_accumulate[0].g_field[5].term[15]$_DFF_P_/D
   88.32 ^ digit3[3]/QN (SDFHx4)   141.78 place15669   241.46 place15668
  309.57 place15666   412.85 place15664   976.43 data arrival   -103.51 slack

Placement does no setup repair. The tree stage's repair runs on these paths
next (``top_cts_3``).
