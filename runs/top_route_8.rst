Make signoff 8: both levels from synthesis at commit 5ebb5fd
============================================================

``make signoff`` of commit 5ebb5fd, in one invocation, on a fresh clone
placed beside the locked limits, with an empty build folder: the tile
(tile_route_9) on eight threads on CPUs 0 to 7, the top (top_route_8) on
twelve threads on CPUs 0 to 11, then the tile's checks and the top's three
at a time on CPUs 0 to 11. It started at 04:17; the top's synthesis ended
at 05:28, its route at 07:40 (59.6 minutes), its ECO route at 08:50 and its
ECO stage, Vt recovery included, at 09:11, and the tile's sign-off passed
at about 09:32. The checks ended at 10:15, and the command with exit status
0 after 5 h 58 min (peak 36.2 GB, in the top's route). Both levels sign
off: ``SIGNOFF PASS`` for srq_tile and for srq_top, and every project check
of ``make signoff`` passes. This commit is release 1.0
(``runs/release_1.0.rst``).

This run is the first with the ECO's clock-pin step
(``flow/srq_top/eco_clocks.tcl``, commit 168e54e): on the route's own
extraction, port registers far from the mean clock arrival of all the
clock's registers get clock-pin buffers or a nearer leaf, and the last
setup endpoints get a clock-pin buffer or a later net of their own tree
where launch setup and hold leave room.

Sign-off's lock check passed at both levels. ``runs/signoff.csv`` comes from
this run's ``--record``, and ``runs/signoff_srq_tile.txt`` and
``runs/signoff_srq_top.txt`` are its two sign-off outputs.

srq_tile (tile_route_9)
-----------------------

``SIGNOFF PASS srq_tile: 28 passed``. Nothing that the tile is built from
changed since tile_route_6, and it came out the same: sign-off's figures are
equal (34,391 cells, 8,930.2 um2, 20.124 mW, setup +15.0 ps, hold +12.8 ps),
its routed picture is the same as tile_route_6's byte for byte, and ``make
clock-tree-tile``, ``make scan-shift-tile`` (4 chains), the tile's
four-state simulation and ``make tile-vt-mix`` pass (SLVT 15.3% to 12.6%,
RVT 77.5% to 83.2%, TT leakage 78.02 to 66.97 uW).

srq_top (top_route_8)
---------------------

=============================================  ===================================
Stage (flow's reading)                         Figure
=============================================  ===================================
placement (detailed, ideal clocks)             as top_route_7
clock tree, after repair                       setup -24.19 ps, hold -8.69 ps (as top_route_7)
global route, after repair                     325 hold buffers, no overflow (as top_route_7)
route                                          0 violations, 59.6 minutes, 36.2 GB
final, before the ECO (SPEF first)             setup -30.62 ps, hold -15.19 ps (as top_route_7)
ECO: swaps                                     201 cells faster, 11 back for hold; a second round (-11.6 ps) undone; setup -2.88 ps
ECO: clock-pin step, port registers            2 clock-pin buffers; worst -17.9 ps from the mean of 800.0 ps at WC
ECO: clock-pin step, setup                     4 clock-pin buffers, 1 register on a later net; setup -0.36 ps
ECO: slew and hold repair to 15 ps             33 slew buffers, 1,325 hold endpoints, 281 hold buffers, 3 left to the delay-cell loop; setup -0.35 ps, hold +15.00 ps before the route
ECO route                                      every signal net, 54 minutes
swaps after the route                          147 + 3 cells faster, 1 back for hold (setup +7.34 ps); 2 cells slower for hold (-4.0 to +0.07 ps at FF)
port registers after the route                 -21.2 ps (WC) to +16.6 ps (BC) from the mean
Vt recovery                                    undone: the swaps to RVT and LVT left setup at 6.8 ps but hold at -0.0 ps from the first step on, against +0.07 before
=============================================  ===================================

Every stage up to the ECO's swaps came out as in top_route_7, to the tenth
of a picosecond, and the ECO stage as in probe top_eco_7 on top_route_7's
database (``runs/top_eco_7.rst``): the flow repeats at a fixed thread count.

Sign-off (``runs/signoff_srq_top.txt``)::

  PASS  slack        36 of 36 items passed, 356 s
  PASS  clocks       16 of 16 items passed, 926 s
  PASS  drc          3 of 3 items passed, 2564 s
          note: the deck ran on 427 of the die's 2132 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS srq_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

Timing, from sign-off's slack items:

=============================================  ===================================
Item                                           Figure
=============================================  ===================================
setup, func, SS                                +7.34 ps, ``update_seq.stats_update.shift[7]`` to ``decayed4[350]``
setup, func, FF                                +260.7 ps
hold, func, SS                                 +9.5 ps, ``g_column[0].g_row[0].stage.shot_data_out[29]`` to ``update_seq.record[29]``
hold, func and shift, FF                       +0.07 ps, ``g_column[1].g_row[5].stage.upd_data_out[7]`` to the scan input of ``update_seq.mstep.mean_pair[1][20]``
port-register skew, core_clk                   16.9 ps at SS against 47.05 (``update_seq.round_sample``, 17 ps before the mean of 800.1 ps)
clock-pin slew at TT                           40.0 ps against 60, 0 of 7,982 pins over
data slew                                      273.8 ps at SS against 320
=============================================  ===================================

Passed as well: lock, size (52,055 cells, ``synth_cells`` on its figures line, against 54,000),
placement, design, structure, crossings (8 of 8), equiv, bench (16 points
a cycle, refresh in 955 cycles), grid, coverage, parasitics, electrical,
corners, rtl, gatesim, power (407.76 mW at TT, the tiles' 20.12 mW each
included), macros, mutants (one survivor, the known one in
``srq_shot_buffer.sv``), lvs, IR drop (VDD 2.32%, VSS 1.90%, against 2.5%),
exceptions, constrained, sdc, routing, DRC (the deck on 427 of the die's
2,132 windows, as sign-off draws them), levels, goals (die 207,770 um2
against 207,800) and faults.

The project's checks on the same run:

=============================================  ===================================
Check                                          Result
=============================================  ===================================
``make flat-timing``                           FLAT TIMING PASS: SS func setup +7.34 ps, hold +9.49 ps; FF func hold +0.07 ps; shift met at SS and FF; views at most 1.05 ps better than flat at any tile pin (``g_column[0].g_row[3].tile/upd_qubit[0]``, SS)
``make scan-shift-top``                        SCAN SHIFT PASS, 20 chains (203 s)
``make clock-tree-top``                        CLOCK TREE PASS
``make fourstate``                             FOURSTATE PASS at both levels
``make handoff``                               HANDOFF PASS at both levels
Vt mix, ECO stage (``scripts/vt_mix.py``)      PASS: SLVT 11.4%, RVT 76.6%
=============================================  ===================================

Vt mix of the top's own cells (``flow/lib/vt_mix.tcl``): SLVT 11.4%, LVT
12.0%, RVT 76.6% of 67,640 cells, 108.6 uW at TT (1,268.7 uW with the
macros' views), before and after recovery alike, since the recovery was
undone.

What closed, and what did not
-----------------------------

Closed against top_route_7: setup at SS, from -3.36 to +7.34 ps. The ECO's
clock-pin step gave ``decayed4[393]``, ``decayed4[86]``, ``decayed4[85]``
and ``term[15]`` clock-pin buffers (+13.9 to +16.4 ps of clock) and moved
``decayed4[306]`` to a later net (+9.3 ps), on the route's own extraction;
setup before the ECO route went from -2.88 to -0.35 ps, and the route's
swaps did the rest. The port-register skew at sign-off fell from 36.96 to
16.9 ps. With that, both levels sign off, and flat timing passes in every
corner and mode. The only pending row left, that of flat timing, has gone
from ``signoff/pending``; the file is empty of rows.

Thin or not done:

- Hold at FF is met by 0.07 ps (a scan input of the M-step, from a
  spine-stage register). The swaps after the route trade hold for setup
  down to 0 by design, the flow's reading equals sign-off's here, and the
  hold repair before the ECO route aims at 15 ps.
- Vt recovery of the top was undone by its guard: hold read -0.0 ps from
  its first step on (against +0.07 before), while the step's own hold
  put-back found nothing to put back. The top's mix meets the limits
  without it (SLVT 11.4%, RVT 76.6%).

