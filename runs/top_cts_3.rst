srq_top clock tree and global route 3
=====================================

The placement of ``top_place_2`` was taken through the clock tree and global
route with ``make srq_top-grt`` on eight threads pinned to CPUs 4 to 11. The
constraint changes below came after synthesis, so the stages up to placement
were kept with ``-o`` for their stamps rather than run again. Before the tree
the new reset bounds equal the old ones, since the mean clock arrival is then
0, and the scan output budget only binds once the tree exists. Timing is read
with propagated clocks and placement parasitics by ``flow/srq_top/report.tcl``
as sign-off reads the constraints.

First tree
----------

The two north tiles came out 214 and 186 ps after their wanted arrival. The
tile clock search looked only at tree nets within 400 um, and every such net
near the north row arrives late, since the tree climbs from the south edge.
The search now reaches 900 um. The tree was built again from the same
placement.

Second tree
-----------

The north tiles were then 77 and 68 ps late, which is as early as a chain
from the root can reach them. Setup repair reached -43.3 ps and global route
converged with no overflow in 93 s, against 896 overflowed gcells in
``top_cts_2``::

  Total          9134442       1117673           12.24%             0 /  0 /  0

Two faults showed in the tree, and both led to changes in ``clock.tcl``.

Hold at FF missed by 63.6 ps (TNS -1.96 ns), all of it at the write pins of
the statistics SRAMs. Each SRAM hung on the register leaf nearest its clock
pin and came out 90 to 110 ps after the registers that feed it, so hold
repair put slow HB cells on the adders in front of the write pins, and those
made the setup misses at the same pins::

  g_stats_sram[3].sram.macro/wdata_in[19] (fakeregfile_128x64)  567.62  504.02  -63.60 (VIOLATED)
  ... hold19716/Y (HB4xp67_ASAP7_75t_R) 132.04 ... hold18999/Y (HB4xp67_ASAP7_75t_R) 87.38
  g_stats_sram[4].sram.macro/wdata_in[59] ... -43.30 (VIOLATED)

Every tile and SRAM is now hung on a chain from the tree net at which it comes
out at the mean arrival of the top's registers that it exchanges data with,
found by fan-in and fan-out search (122 registers for each tile, 229 to 311
for each SRAM).

The clock slew at TT, with clock wires estimated on M5, was over 60 ps on
51 nets, the worst a leaf of eight flops spread over 111 um (151.6 ps), and
72 to 100 ps on the chains to the tiles, which had a buffer every 80 um.
``repair_clock_nets -max_wire_length 50`` now runs after the leaf moves,
and the chains have a buffer every 50 um.

Third tree
----------

The macro search held the timer to propagate the whole clock network again
after every chain it moved, and was stopped after 28 minutes in its passes.
It now reads every macro's arrival before it moves any chain in a pass.

Fourth tree
-----------

With the chains ending beside their pins, the fourth tree is the one kept.
The macro search took 3 minutes. The SRAMs came out within 13 ps of the
registers that they talk to. The north tiles are 144 and 137 ps after theirs,
since a chain of a buffer every 50 um cannot reach them earlier from the
south root; timing repair takes up the difference. Figures from
``flow/srq_top/report.tcl`` on the saved databases:

==========================================  ================  ================
Figure                                      After the tree    After global route
==========================================  ================  ================
setup WNS / TNS at SS, func                 -50.7 / -1.18 ns  -6.9 / -0.017 ns
hold WNS at SS / FF, func                   met / met         met / met
setup and hold, shift                       met               met
clock slew at TT, worst of 9,455 pins       45.2 ps           not read
register insertion at SS, min/mean/max      740 / 823 / 981   760 / 848 / 1011
register insertion at FF, min/mean/max      432 / 477 / 561   446 / 494 / 581
hold buffers added                          770               285 more
cells, macros aside                         62,913            63,286
area with macros, utilization               155,133 um2, 75%  155,170 um2, 75%
RVT / LVT / SLVT                            78.7 / 11.8 / 9.5 78.0 / 11.6 / 10.3
global route overflow                       n/a               0
==========================================  ================  ================

The worst setup paths after the tree are in the M-step's forming and
determinant registers and at the statistics SRAMs' read address and write
data, all within 51 ps. After global route the worst are a north tile's IQ
inputs (-6.9 ps) and the E-step's decay registers (-4.5 ps). Global route
took 89 s, with 12.2% of the routing resources used
(``srq_top_congestion_3.png``). Its setup repair stopped with RSZ-0062 and
its hold repair held at -35.8 ps on a scan input for 120 iterations before it
ended. The reports read hold as met in both modes, with ``scan_en`` held as
sign-off holds it, while the flow repairs with it free.

Not checked here: the clock slew after global route.
