srq_tile route 3
================

The tile was built again from synthesis on the RTL of the second route
(6f81f5b) with ``make tile-synth tile-floorplan tile-place tile-cts tile-grt
tile-route tile-final tile-views``, on four threads pinned to CPUs 0 to 3.
The final stage now ends with Vt recovery, so ``6_final`` and every file
that the top reads (``srq_tile.lef``, ``srq_tile_WC.lib``, ``srq_tile_TC.lib``,
``srq_tile_BC.lib``, ``6_final.v``, ``6_final.spef``, ``6_final.gds``) come
from the recovered tile.

Outline and pins
----------------

The views that the top is floorplanned against (``top_place_1``) are those
of the first route, 94.5 um square. The second route had sized its core from
the cell area and came out at 93.96 um with its pins in other places, and its
views were never written. The floorplan now takes a fixed core of 92.34 um
(``SRQ_CORE_SIDE``, 57.2% utilization of the scan netlist against the target
of 58%), and ``flow/srq_tile/pins.tcl`` places every pin where the first
route's LEF has it, in place of the flow's pin placement. The new LEF has the
same size and the same 171 signal pins and two supply pins as the one the top
reads.

Port-register skew
------------------

In the second route the three ``llr_qubit`` registers hang on the clock gate
``g_carry[13]``, which clocks nothing else. The tree builder still gave that
gate a root buffer and a level of two leaf buffers (and a dummy load), and its
latency balancing put a delay buffer ahead of the gate, so the three
registers were clocked 45 ps after the mean of the 832 port registers (the
param_file words, 512 of them, set the mean). ``clock.tcl`` now measures
every port register against the mean after the tree is built, and moves a
register that is more than 25 ps late, on a leaf of four registers at most,
up to the net that drives its leaf buffer. Leaf buffers that are left
without a register are removed with their dummy loads. On the second route's
placement this moved the three registers from +49 ps to +16 ps at the tree's
estimate. A larger group moved to the root was tried and slowed the root, so
the rest of its gate's registers went later (``shot_record``, +36 to +58 ps),
hence the limit of four.

On this run's placement no port register was more than 25 ps late after the
tree (worst -39.8 ps, ``lse.excited_r9[4]``, early), so the step moved
nothing. Sign-off read 34.4 ps at SS, at ``g_carry[10].g_sample.scale[0]``.
Early registers are not moved by the flow.

Supply drop
-----------

The drop of the second route sat in the strip along the east edge. Its
91.8 um core is exactly 17 strap pitches wide, so the last M5 pair ended
4.9 um short of that edge, and the cells there reached the M6 straps only
along the M1 and M2 rails. With the 92.34 um core the grid places a pair
0.24 um inside the east edge, and the worst drop moved into the core, away
from the edges. The grid is otherwise that of the first two routes, with
supply pins and straps up to M6.

Hold margin
-----------

The second route had +4.0 ps of FF hold in the flow's final report and +0.4 ps
at sign-off. The repair margin (``HOLD_SLACK_MARGIN``) went from 10 to 18 ps,
for the tree and global route. The tree's repair added 3,156 hold buffers
(2,440 before) and global route 192 (73 before)::

  [INFO RSZ-0046] Found 3176 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 3156 hold buffers.

Vt recovery
-----------

``flow/srq_tile/recover.tcl`` runs on ``6_final.odb`` with its SPEF read once
for each corner, swaps LVT and SLVT cells to RVT by setup slack in rounds
from 150 ps down to 25 ps, and puts back every swapped cell that then sits on
a path under 15 ps. The slack of a cell is the worst at its outputs and at the
drivers of its inputs, since a swapped flop has a longer setup time that only
its D pin shows. The first attempt looked at the outputs only and took the
worst path from 8.9 to 2.2 ps, and the stage then undid every swap. The stage
writes the database, the DEF and the netlist before it extracts the new SPEF,
because the extraction drops the router's patch wires. A first sign-off of
this run read a GDS streamed after the extraction and failed routing, DRC and
LVS on the missing patches (``gds/wires``, 7,362 ``Min_Area`` markers on M2).
From the stage's log::

  [INFO FLW-0930] threshold 150 ps: 465 cells to RVT, 0 put back, worst slack 8.7 ps
  [INFO FLW-0930] threshold 50 ps: 623 cells to RVT, 18 put back, worst slack 8.7 ps
  [INFO FLW-0930] threshold 25 ps: 614 cells to RVT, 480 put back, worst slack 8.7 ps

==========================  ==================  ==================
Figure (flow, final SPEF)   Before recovery     After recovery
==========================  ==================  ==================
RVT cells                   31,129 (77.5%)      33,452 (83.3%)
LVT cells                   2,923 (7.3%)        1,727 (4.3%)
SLVT cells                  6,117 (15.2%)       4,990 (12.4%)
setup WNS at SS             +8.94 ps            +7.83 ps
hold WNS at FF              +6.09 ps            +8.64 ps
leakage at TT               79.3 uW             67.5 uW
leakage at SS               523 uW              451 uW
==========================  ==================  ==================

Cells are counted without taps and fill, from ``make tile-report-final``
(``report_unrecovered`` reads ``6_1_fill.odb``, the same layout before
recovery, with the final SPEF). The recovery stage itself, which times with
the flow's constraints (``scan_en`` free), kept the worst setup path at
8.74 ps. The mix meets the limits (SLVT at most 28%, RVT at least 30%) before
and after.

Results
-------

===============================  =============  =============
Figure                           Route 2        Route 3
===============================  =============  =============
die                              93.96 um       94.5 um
setup WNS at SS (flow)           +10.11 ps      +7.83 ps
hold WNS at FF (flow)            +3.98 ps       +8.64 ps
setup slack (sign-off, SS)       +10.1 ps       +8.7 ps
hold slack (sign-off, FF)        +0.4 ps        +11.1 ps
port-register skew (SS)          47.8 ps        34.4 ps
drop VDD / VSS (sign-off)        0.49 / 0.55%   0.40 / 0.41%
global route hold buffers        73             192
tree hold buffers                2,440          3,156
cells (flow report)              38,649         40,169
cell area (sign-off)             5,358 um2      5,481 um2
utilization                      64.0%          64.7%
leakage at TT                    73.4 uW        67.5 uW
router violations                0              0
DRC, LVS (sign-off)              pass           pass
===============================  =============  =============

Sign-off (``signoff_srq_tile.txt``, run 3) passed all 28 checks it judges,
with the figures recorded in ``runs/signoff.csv`` by a run with ``--record``.
The worst hold path at FF is a scan shift path into
``shot_buffer.send_index[2]`` (+11.1 ps), and the worst setup path at SS runs
from ``read_qubit_r1[4]`` into ``g_lane[1].lane.delta_q_high[5]`` (+8.7 ps).
The drop is 2.83 mV on VDD and 2.87 mV on VSS, both under clock gate buffers
inside the core. The first sign-off of this run also failed the
``iq_pin_on_east_edge`` fault, because ``make tile-fault-pin-side`` moved only
a pin marked PLACED and the pins are now FIXED. The target now moves either.

Not checked
-----------

Flat timing at the top with these views was not run, so the 4 to 6 ps by
which it reads block hold worse is still an estimate. The port-register step
in ``clock.tcl`` did not act on this run. A run of ``make tile-image-route``
without ``FLOW_CPUS`` and ``NUM_CORES`` on the command line took the
Makefile's defaults (eight threads on CPUs 4 to 11), changed the synthesis
key and rebuilt the tile up to detailed routing before it was stopped, so the
whole flow was run once more from synthesis on CPUs 0 to 3. That run
repeated the first exactly (the routed database has the same checksum), and
its results are the ones above.
