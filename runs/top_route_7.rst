make signoff 7: both levels from synthesis at commit 6a153b7
============================================================

``make signoff`` of commit 6a153b7, in one invocation, on a fresh clone
placed beside the locked limits, with an empty build folder: the tile
(tile_route_8) on eight threads on CPUs 0 to 7, the top (top_route_7) on
twelve threads on CPUs 0 to 11, then the tile's checks and the top's three
at a time on CPUs 0 to 11. It started at 20:45; the top's synthesis started
at 21:45, its route ended at 23:50, its ECO stage at about 01:15, and the
tile's sign-off passed at 01:28. The checks ended at 02:10, and the command
with exit status 2 after 5 h 25 min (peak 35.8 GB, in the top's route). The
tile signs off. The top does not: it misses setup at SS by 3.4 ps on two
endpoints; its clocks and levels checks now pass, and failed only on the
pending rows of top_route_6 that named them.

This run is the first with the clock gates' trees balanced
(``gate_balance.tcl``), a swap round that worsens setup undone (03104e4),
at most two moved registers a leaf with a slew bound, and the tile's
sign-off ahead of the top's (9357e8c).

Sign-off's lock check passed at both levels. ``runs/signoff.csv`` comes from
this run's ``--record``, and ``runs/signoff_srq_tile.txt`` and
``runs/signoff_srq_top.txt`` are its two sign-off outputs.

srq_tile (tile_route_8)
-----------------------

``SIGNOFF PASS srq_tile: 28 passed``. Nothing that the tile is built from
changed since tile_route_6, and it came out the same: sign-off's figures are
equal (34,391 cells, 8,930.2 um2, 20.124 mW), and ``make clock-tree-tile``,
``make scan-shift-tile`` (4 chains), the tile's four-state simulation and
``make tile-vt-mix`` pass (SLVT 15.3% to 12.6%, RVT 77.5% to 83.2%, TT
leakage 78.02 to 66.97 uW).

srq_top (top_route_7)
---------------------

=============================================  ===================================
Stage (flow's reading)                         Figure
=============================================  ===================================
synthesis                                      52,080 cells
placement (detailed, ideal clocks)             setup -22.08 ps
clock tree, after repair                       setup -24.19 ps, hold -8.69 ps; gate trees from -70.2/+94.5 to -24.7/+70.5 ps around the mean; skew.tcl moved 55 registers, 2 moved back for slew
global route, after repair                     setup -10.62 ps (TNS -24.8, 5 endpoints), hold +10.04 ps, 325 hold buffers, no overflow
route                                          0 violations, 53 minutes, 35.8 GB
final, before the ECO (SPEF first)             setup -30.62 ps (TNS -170.6), hold -15.19 ps
ECO: swaps                                     201 cells faster, 11 back for hold; a second round (-11.6 ps) undone; setup -2.88 ps (TNS -4.0)
ECO: slew and hold repair to 15 ps             1,323 hold endpoints, 281 hold buffers, 3 left to the delay-cell loop; 1,545 cells added; hold +15.00 ps before the route
ECO route                                      every signal net, 48 minutes
swaps after the route                          156 + 11 cells faster, 1 back for hold; 2 cells slower for hold; setup -3.36 ps (TNS -4.8), hold +0.19 ps at FF
Vt recovery                                    undone: setup -4.6 ps after it against -3.4 before
=============================================  ===================================

The tree and global-route stages came out as in probe cts12 on the same
placement (``runs/top_cts_5.rst``), to the tenth of a picosecond: the flow
repeats at a fixed thread count. The route lost 20 ps of setup against the
global route's estimate (-10.62 to -30.62 ps before the ECO), where
top_route_6 lost 12 (-32.16 to -20.45 ps, on a different tree): the route
moves the register tree's branches apart (``runs/top_eco_6.rst``).

Sign-off (``runs/signoff_srq_top.txt``)::

  OPEN  slack        35 of 36 items passed, 338 s
    fail setup/func/SS: -0.003357 ns (at least 0), update_seq.stats_update.shift[7]$_DFF_P_/QN to update_seq.stats_update.decayed4[393]$_DFF_P_/D; 2 of 18574 endpoints miss, by 0.0048 ns in all [open: ...]
  FAIL  clocks       16 of 17 items passed, 953 s
    fail pending/*: nothing fails under the pending row srq_top:clocks: remove the row
  FAIL  levels       1 of 2 items passed, 0 s
    fail pending/*: nothing fails under the pending row srq_top:levels: remove the row
  SIGNOFF FAIL srq_top (not signed off): 27 passed; failed: clocks, levels; open: slack; not applicable: frozen, antenna, rebuilt, record

The clocks check's own items all pass: port-register skew 36.96 ps at SS
against 47.05 (``g_column[1].g_row[7].stage.upd_qubit_out[2]``, 37 ps
before the mean of 800.3 ps), clock-pin slew 40.9 ps at TT against 60 (0 of
7,982 pins over). The levels check's own item passes, the tile's report
being there. Both rows have left ``signoff/pending`` since.

Passed as well: lock, size (52,055 cells), placement, design, structure,
crossings (8 of 8), equiv, bench, grid, coverage, parasitics, electrical
(worst data slew 236.3 ps against 320), corners, rtl, gatesim, power
(407.76 mW at TT), macros, mutants, lvs, IR drop (VDD 2.32%, VSS 1.90%,
against 2.5%), exceptions, constrained, sdc, routing, DRC (the deck on 427
of the die's 2,132 windows, as sign-off draws them), goals and faults.
Hold is met at every corner and mode: +0.19 ps at FF
(``g_column[1].g_row[5].stage.upd_data_out[7]`` to the scan input of
``update_seq.mstep.mean_pair[1][20]``), +12.6 ps at SS.

The project's checks on the same run:

=============================================  ===================================
Check                                          Result
=============================================  ===================================
``make flat-timing``                           FAIL: SS func setup -3.36 ps (TNS -4.80 ps); SS shift and FF met; hold met everywhere (+12.64 ps at SS, +0.19 ps at FF); views at most 1.05 ps better than flat at any tile pin
``make scan-shift-top``                        SCAN SHIFT PASS, 20 chains (201 s)
``make clock-tree-top``                        CLOCK TREE PASS
``make fourstate``                             FOURSTATE PASS at both levels
``make handoff``                               HANDOFF PASS at both levels
=============================================  ===================================

Vt mix of the top's own cells (``flow/lib/vt_mix.tcl``): SLVT 11.4%, LVT
12.0%, RVT 76.6% of 67,632 cells, 108.7 uW at TT (of 1,268.8 uW with the
macros' views), before and after recovery alike, since the recovery was
undone.

What closed, and what did not
-----------------------------

Closed against top_route_6: the clock slew at TT (158.34 to 40.9 ps; the
bounded register moves of 9357e8c), the port-register skew (54.07 to 36.96
ps; the gate balance put the port registers near the mean, though the
route again moved ``upd_qubit_out[2]`` 37 ps early), and levels, with the
tile's sign-off ahead of the top's. The top's power (407.76 mW) and IR drop
(2.32%) again include the tiles.

Better but not met: setup at SS, from -13.58 to -3.36 ps (2 endpoints, TNS
-4.8 ps), in the same statistics-update adders (``shift[7]`` to
``decayed4[393]``). Hold at FF is met by 0.19 ps only.

Vt recovery was undone again, since setup was short before it.

Since this run (commit 168e54e), the ECO gives the port registers and the
last setup endpoints clock-pin buffers or nets of their own tree on the
route's extraction (``runs/top_eco_6.rst``). Its first session on this
run's routed database (probe eco9, CPUs 12 to 14) took setup before the ECO
route from -2.88 to -0.35 ps (4 buffers, 1 move; the port registers within
-17.9 ps of the mean with 2 buffers), hold +15.0 ps; the route and sign-off
of that probe were not finished when this record was written.
