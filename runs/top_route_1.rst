srq_top route 1
===============

The global route of ``top_cts_3`` was taken through detailed route, the final
stage and the GDS with ``make srq_top-final`` on eight threads pinned to CPUs
4 to 11, and the hand-off views with ``make srq_top-views``. The stages before
the route were kept with ``-o`` for their stamps, as in ``top_cts_3``.

Detailed route
--------------

The router ended clean after five iterations in 1 h 6 min, with 32.5 GB at
its peak::

  [INFO DRT-0199]   Number of violations = 18619.
  [INFO DRT-0199]   Number of violations = 2926.
  [INFO DRT-0199]   Number of violations = 2075.
  [INFO DRT-0199]   Number of violations = 114.
  [INFO DRT-0199]   Number of violations = 0.

Total wire length is 640,416 um with 648,555 vias.

Final stage
-----------

Sign-off's first run stopped in its netlist checks, because Yosys refused
the final netlist::

  ERROR: Cannot add cell `\macro_clock_0_0' because a signal with the same
  name was already created

The macro clock chains of ``clock.tcl`` give each buffer and its output net
one name, and a Verilog module keeps one namespace for both. ``final.tcl``
now renames every net that shares its name with an instance before the
final database, netlist and SPEF are written (136 nets), and the final stage
was run again from the routed database.

Timing
------

``flow/srq_top/report.tcl`` on the final database, with ``6_final.spef``
read for each corner and the constraints as sign-off reads them:

==========================================  ================
Figure                                      Final
==========================================  ================
setup WNS / TNS at SS, func                 -45.4 ps / -414.5 ps
hold WNS / TNS at FF, func                  -8.8 ps / -96.5 ps
register insertion at SS, min/mean/max      713 / 792 / 958 ps
register insertion at FF, min/mean/max      415 / 464 / 551 ps
cells, macros aside                         63,286
area with macros, utilization               155,170 um2, 75%
RVT / LVT / SLVT                            78.0 / 11.6 / 10.3%
==========================================  ================

Setup against global route (-6.9 ps) lost about 40 ps. The worst endpoints
are the core register file's decay field and its AHB read data, the E-step's
decay registers and the M-step's determinant::

  core_regs.decay[0]$_SDFFE_PN1P_/D (SDFHx1_ASAP7_75t_R) 1626.25 1671.63  -45.38 (VIOLATED)
  core_regs.resp_rdata[42]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1639.36 1663.74  -24.38 (VIOLATED)
  update_seq.stats_update.decayed4[261]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1622.95 1640.66  -17.71 (VIOLATED)

Hold misses are all at the write pins of ``g_stats_sram[5]``, the worst
-8.8 ps.

Sign-off
--------

``signoff run signoff/srq_top.toml`` on the final database and GDS, on CPUs
4 to 11 (``signoff_srq_top.txt`` holds its lines). Its crossings check
failed there on entries named after the RTL's registers, where the final
netlist carries synthesis's names. With the entries renamed,
``signoff run --only crossings`` passes, 8 of 8. Its routing check failed
only on the stale pending row of the unrouted top, which is gone.

===================  ==========================================================
Check                Result
===================  ==========================================================
slack                setup -45.4 ps at SS (63 endpoints), output setup -39.9 ps
                     at ``llr_excited[63]``, hold -8.8 ps at FF, func and shift
clocks               port-register skew 81.2 ps at SS against 47.05
electrical           three pins over 320 ps of slew at SS, the worst 401 ps
ir                   3.64% VDD and 3.06% VSS against 2.5%, at
                     ``g_stats_sram[4]``
rtl                  827 registers unmatched by name, 254 differing, 25
                     undecided
lvs, routing,        pass
grid, placement
bench, gatesim,      pass
mutants, coverage,
equiv, size
drc                  pass, on 427 of the die's 2,132 windows, the SRAMs as their
                     LEF pins
levels, goals        pass
record               fails: no run has been recorded with ``--record``
===================  ==========================================================

The project's own scripts on the same files:

- ``make scan-shift-top``: 20 chains, 81,611 scan flops, pass (137 s).
- ``make clock-tree-top``: worst clock-pin slew 78.9 ps at SS, 52.2 ps at
  TT and 46.3 ps at FF, pass against the Liberty and SDC limits; the
  registers' insertion spreads over 261 ps at SS.
- ``make flat-timing``: fails. Func setup is -45.4 ps at SS as in
  sign-off, and hold -21.9 ps at FF into the spine stages from the tiles'
  shot outputs. In shift, ``scan_en`` reaches the tiles' clock-gate enables
  about 5.5 ns after its port, against half the 5 ns shift period
  (-3,274 ps), and hold misses by 148 ps at the south tiles' enables.
