srq_top CTS 4: setup after the tree, and registers moved where skew fails it
============================================================================

Probes of the top's clock-tree stage on the placement of ``make signoff``
5 (commit 41a96d7, ``3_place.odb`` of its base variant), each in a folder
of its own with three threads on CPUs 12 to 14, while that run went on.
None of this is a ``make signoff`` run.

What the run's tree stage left
------------------------------

In make signoff 5 the tree stage ended with setup at -58.52 ps (TNS
-3,106.5 ps, 164 endpoints) and 768 hold buffers, against +19.92 ps and 6
buffers in top_route_4 (a51e74f). Its setup repair stopped at -57.8 ps on
``update_seq.stats_update.g_accumulate[0].g_field[3].term[15]``, and global
route's at -41.1 ps on the same endpoint. That path's cells were all SLVT
already; its launch register (``digit3[1]``, under ``stats_update.g_gate[3]``)
was clocked at 896.8 ps and its capture register (under ``g_gate[4]``) at
733.2 ps with the derates at SS, while in top_route_4 the same two registers
stood at 837.2 and 834.4 ps and the path met with +51.9 ps. The data path
itself is as long in both (about 830 ps).

The register arrivals, grouped by the clock gate above them (midpoint of
early and late at SS, on each run's ``4_1_cts.odb``), spread as follows:

==========================  =================  =================
Figure                      top_route_4        make signoff 5
==========================  =================  =================
core_clk registers          7,170              7,982
gate means from the mean    -53.7 to +87.7 ps  -62.3 to +120.4 ps
one gate's own spread       up to 80 ps        up to 70 ps
==========================  =================  =================

The tree builder puts the 190 clock gates on its macro tree in clusters of
up to four, 193 um across, and the leaf moves and long-wire buffers of
``clock.tcl`` (46 and 113 in this run, 39 and 123 in top_route_4) then add
to some branches only. The two runs differ by the placement that the 812
registers kept by synthesis since 3a483cd brought; the mechanism is the
same in both, and top_route_4 met by the margin that its placement left.
The worst hold buffers then sat at the start of the worst setup paths
(HB4, 128 and 161 ps, on ``floored12[23]`` and ``g_stats_sram[4]``'s
``wdata_in[20]``).

Probes
------

=====================================================  ==============  ==============  ====================
Tree stage on the same placement                       setup (flow)    setup TNS       hold after repair
=====================================================  ==============  ==============  ====================
the run itself                                         -58.52 ps       -3,106.5 ps     -8.84 ps, 768 buffers
gates clustered by two, 60 um, on the macro tree       stopped at iteration 3,870 of setup repair at -69.9 ps (the run: -57.6 there)
registers moved within their own tree (``skew.tcl``)   -22.77 ps       -219.4 ps       -80.90 ps, TNS -82.6 ps
=====================================================  ==============  ==============  ====================

The clustering probe was stopped, since its setup repair ran behind the
run's. A balancing of the gates' own clock pins (each gate moved to the
tree net that would bring its registers to the mean) was tried on the
run's repaired tree only: it narrowed the gate means from -54.0/+96.5 to
-51.4/+56.1 ps but moved about 100 gates in each of three passes without
settling, and left setup at -140.9 ps on that already repaired database.
It was not kept.

``flow/srq_top/skew.tcl`` (kept, called in ``clock.tcl`` before repair):
each failing setup path whose launch clock arrives 20 ps or more after its
capture clock moves one of its registers to another leaf of its own clock
gate's tree (or of the ungated tree), within 25 um, so that the capture
clock comes later or the launch clock earlier, by at most the skew and what
the path misses and never by more than that register's other paths have to
spare less 5 ps; port registers stay, and each register moves once. On this
placement, 428 of the 597 failing paths it read had such skew; three passes
moved 322 registers (317 as capture, 5 as launch, +10 to +61 ps). The
setup repair after it reached -30.2 ps by iteration 1,460, where the run's
stood at -61.6 ps, and ended at -22.77 ps. Hold repair then inserted almost
nothing: it left one scan input, ``update_seq.mstep.variance_product18[38]/SI``
(a register that did not move), at -80.9 ps, which the run's repair had
mended with buffers that the run's worse setup let it place.

The global-route stage then ran on this probe's tree (same folder, three
threads): setup -33.36 ps, TNS -142.4 ps, 12 endpoints, and hold +9.17 ps
after 390 hold buffers, against the run's -41.24 ps, TNS -2,152.4 ps, 106
endpoints and +6.93 ps (each stage's own metrics). The worst path left runs
from ``update_seq.mstep.variance_product18[4]`` (clock at 929.8 ps) to
``det19[48]`` (861.2 ps), 68.6 ps of skew between two M-step gates' trees;
``det19[48]`` had moved only 13.9 ps, the most that a leaf within 25 um
gave. So the late M-step gates, +90 to +120 ps from the mean, remain the
cause, and the register moves only ease it. The route and the ECO were not
run on this probe, and neither the clock-tree slew of the moved registers'
leaves nor sign-off was read.

A register moves only between leaves below the same clock gate, so its
enable and its next state are unchanged; the equivalence check of a run
with it has not been read yet.
