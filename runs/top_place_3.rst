srq_top placement 3
===================

The top RTL of commit 9f26079 (the frozen RTL) was synthesized and placed by
``make signoff`` on eight threads pinned to CPUs 0 to 3 and 12 to 14, with
the flow of commit 848546e (run ``top_route_2``), and placed again by
``make signoff`` of commit db73be7 on twelve threads pinned to CPUs 0 to 11
(run ``top_route_3``, whose floorplan differs only in the SRAMs' grid). The
placement stage is unchanged since commit 6eb8e23. The tile views are those of ``tile_route_3``, written again with
``scan_en`` free (commit 6eb8e23). Timing is the functional mode at SS with
ideal clocks and placement parasitics, read from
``constraints/srq_top.func.sdc`` as sign-off reads it, by ``make
srq_top-report`` (``flow/srq_top/report.tcl``) on ``3_3_place_gp.odb``.

Changes against ``top_place_2``
-------------------------------

- Synthesis runs with ``-nordff``: the registers ahead of the M-step's
  logarithm and reciprocal tables stay apart from the tables' read ports, and
  keep their RTL names. 50,549 cells are synthesized (51,114 before), with
  7,170 flops.
- ``flow/srq_top/enable_tree.tcl`` takes out the 174 buffers that
  timing-driven placement strung on ``scan_en`` and gives its 7,376 pins a
  tree of four levels (256, 32, 4 and 1 BUFx12f).
- The placement hook (``flow/srq_top/place.tcl``) now repairs slew,
  capacitance and setup with ideal clocks after global placement, as a
  pre-tree optimization. Hold waits for the tree.

Results
-------

==========================================  ==========================  ==========================
Figure                                      8 threads (top_route_2)     12 threads (top_route_3)
==========================================  ==========================  ==========================
cells after placement, macros aside         57,520                      57,546
area with macros, utilization               154,387 um2, 74%            154,389 um2, 74%
RVT / LVT / SLVT                            80.0 / 12.9 / 7.1%          79.9 / 12.9 / 7.1%
buffers added by timing-driven placement    3,217                       n/r
setup WNS / TNS at SS, before repair        -76.4 / -714.9 ps           -78.3 / -804.3 ps
endpoints failing before repair             36                          43
setup WNS / TNS at SS, after repair         +0.21 ps / 0                +0.52 ps / 0
hold WNS (ideal clocks)                     -1.6 ps                     -3.1 ps
placement stage time                        16 min 25 s                 13 min 53 s
==========================================  ==========================  ==========================

n/r: not read. ``srq_top_place.png`` is the 12-thread placement.

The figures below are those of the 8-thread run.

The repair took the worst path, an E-step first-order term fed by a Booth
digit, from -76.4 to -18.8 ps in its first six moves and to +0.21 ps in its
last; in all it resized 30 cells (29 of them to a faster threshold voltage),
removed 2 buffers and swapped the pins of one. After it the nearest
endpoints are the E-step's terms and decay registers and the register
file's read data::

  update_seq.stats_update.g_accumulate[2].g_field[3].term[14]   +1.66 ps
  update_seq.stats_update.decayed4[394]                           +3.15 ps
  core_regs.resp_rdata[13]                                        +3.87 ps

Without the repair the placed top reads -76.4 and -78.3 ps, over the -47 ps
bound; with it, +0.21 and +0.52 ps. The repair is the stock tree stage's repair moved ahead
of the tree, with the same commands; the figure is the placed database's.
