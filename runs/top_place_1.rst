srq_top placement 1
===================

The control top was taken through synthesis, floorplan and global placement
at full size and 941 ps with ``make srq_top-place srq_top-check srq_top-early
srq_top-report srq_top-image``, on four threads pinned to CPUs 8 to 11. The
tiles and the nine SRAMs are black boxes from their LEF and Liberty views. The
tile views are those of the hardened tile in ``build/srq_tile`` (94.5 um
square), and the SRAMs have only the kit's typical Liberty view, so every
timing figure below is an estimate. Timing is the functional mode at SS (WC
libraries) with ideal clocks, placement parasitics, 5% derates, 10% on the
SRAMs and 28 ps of setup uncertainty, read from ``constraints/srq_top.func.sdc``
as sign-off reads it (``scan_en`` held at 0).

Results
-------

=========================================  ================  ================
Figure                                     First run         Second run
=========================================  ================  ================
cells after synthesis, macros aside        87,687            87,687
buffers, inverters and ties among them     14,034            14,034
flops (all SDFHx1 after the swap)          12,277            12,277
clock gates (ICGx1)                        179               179
cell area with scan flops                  12,481 um2        12,481 um2
spine (SRAM column and logic column)       36.72 um          36.72 um
die                                        235.76 x 818.64   235.76 x 818.64
tile rows, channels                        101.52, 7.02 um   101.52, 7.02 um
M7 blocked by the bands                    33.4%             33.4%
scan chains 16 to 18, chain 19             3 x 4,020, 215    3 x 4,020, 215
cells after global placement               107,115           111,266
setup WNS at SS                            -2,180 ps         -1,156 ps
setup TNS at SS                            -534 ns           -581 ns
worst crossing path (bound 941 ps)         +331 ps           +285 ps
hold WNS (ideal clocks)                    -1.1 ps           +0.3 ps
RVT / LVT / SLVT of placed cells           68.2 / 23.8 / 8.0 65.7 / 26.6 / 7.7
global placement time                      35 min            38 min
=========================================  ================  ================

First run
---------

The worst endpoints were the ends of the top's own scan chains::

  scan_out[18] (output)                 443.00 2623.25 -2180.25 (VIOLATED)
  scan_out[17] (output)                 443.00 1541.26 -1098.26 (VIOLATED)

The chains were stitched after the timing-driven placement, so its repair
never saw them. The last flop of each chain drove the long wire to its south
pin (159 fF, 1.9 ns slew) with no buffer, and the scan outputs had no port
buffer at all. ``flow/srq_top/chains.tcl`` now runs a quick placement without
timing where ORFS skips its own (every pin is placed by the floorplan) and
stitches the chains there, so that port buffering and the timing-driven
repair see them. A placement there with ``-skip_io`` diverged (GPL-0305), so
it keeps the placed pins.

The first early sign-off run failed the ``sdc`` check because the locked
limits give the scan ports no functional budget. ``signoff/srq_top.toml`` now
states half the period of the chain's clock each way, as the constraints
give, and the reset ports got a zero input delay so that their bounds start a
path (``check_setup`` had listed the three reset synchronizers' first stages
as unconstrained).

Second run
----------

=======================================  =======================================  =========
Start                                    End                                      Slack
=======================================  =======================================  =========
``stats_update.cross2[2]``               ``stats_update.weighted_iq3[53]``        -1,156 ps
``stats_update.cross2[2]``               ``stats_update.weighted_iq3[54]``        -1,135 ps
``stats_update.cross2[2]``               ``stats_update.weighted_iq3[52]``        -1,127 ps
``stats_update.*``                       ``stats_update.weighted_iq3[51]``        -1,115 ps
``mstep.*``                              ``mstep.refine7[32]``                    -1,003 ps
``stats_update.*``                       ``stats_update.first_q1[26]``            -885 ps
=======================================  =======================================  =========

The worst path is the E-step's product r x I x Q in ``srq_stats_update``
(R2 to R3): 38 cells and 1.9 ns of partial products, MAJ compressors and the
carry chain in one stage. The next are the M-step's Newton reciprocal
(``refine7``) and the scaled products of ``srq_mstep`` (``g_scaled``, -875 ps
in the first run). These are the RTL's pipeline depth, not the floorplan: at
SS a 941 ps stage holds about 12 to 15 such cells. Each of these products
needs its partial products registered in carry-save form, or two more stages,
which the refresh budget of 1,000 cycles allows (about 625 cycles are used).

The top is also five times the specification's estimate of 18,000 cells:
87,687 cells after synthesis against 54,000 that the ``size`` check allows
(1.5 times the locked 36,000), and 12,277 flops. Nearly all of it is the
M-step and E-step arithmetic (design review DR-32). The spine is sized from
this area (50% in the spine), which widened the logic column from 12 to
15 um.

The flow itself times ``scan_en`` as a free input at half the core period, so
its own report after placement reads -3,091 ps and -32.9 us, all on SE pins
of the scan flops. The tile's flow met the same and sets a setup false path
from ``scan_en`` in the flow's session only. The top's flow will need the
same before timing repair is worth running.

Checks
------

``make srq_top-check`` passed in func and in shift (no unconstrained
endpoint, no name that matches nothing, 25 macros legal, every supply pin
connected) and ``scripts/check_top_floorplan.py`` passed (tile rows, columns
and orientations, channels of 7.02 um, SRAM pins toward the logic column, pin
sides, M7 bands at 33.4% with no strap in a band, M2 to M7 for signals, supply
pins on M9 and straps on M8 and M9). ``signoff run --only faults`` passed:
the check fails, as the fault in ``signoff/srq_top.toml`` requires, on a copy
of the placed database with one SRAM turned back to R0::

  FAIL: SRAM g_param_sram\[0\].sram.macro (R0) has its pins on its west edge, away from the spine's logic column

``signoff run signoff/srq_top.toml --early`` on the placed database::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    2 of 2 items passed, 21 s
  PASS  constrained  19 of 19 items passed, 120 s
  PASS  exceptions   3 of 3 items passed, 120 s
  PASS  sdc          21 of 21 items passed, 121 s
  SIGNOFF PARTIAL srq_top (not signed off): 5 passed

Not checked
-----------

Clock tree, hold repair, routing and extraction were not run, and all timing
uses ideal clocks. The ``crossings``, ``size`` and ``structure`` checks need
the final netlist and were not run, so the register names in the
``[[crossing]]`` entries are not yet confirmed against it, and ``size`` will
fail on the cell count above. The feed points under ``[power]`` assume this
die and M9 pitch and stand for the chip's bumps until their map is known. IR
drop was not analysed.
