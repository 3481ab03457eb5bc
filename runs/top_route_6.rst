make signoff 6: both levels from synthesis at commit dbe9bba
============================================================

``make signoff`` of commit dbe9bba, in one invocation, on a fresh clone
placed beside the locked limits, with an empty build folder: the tile
(tile_route_7) on eight threads on CPUs 0 to 7, the top (top_route_6) on
twelve threads on CPUs 0 to 11, then the checks three at a time on CPUs 0
to 11. It started at 15:02; the tile's views were written at 16:03, the
top's route ended at 17:57, its ECO stage at 19:14, and the checks started
at 19:18. The command ended at
20:01 with exit status 2 after 4 h 59 min (peak 35.8 GB, in the top's
route). The tile signs off. The top does not: it misses setup at SS by
13.6 ps, clock slew at TT on 76 register clock pins and the port-register
skew on one, and its check of its levels failed on the order in which the
checks ran.

This run is the first with the registers moved within their own clock
gate's tree where skew fails setup (``skew.tcl``, commit 16aa972) and with
the port registers kept to leaves within 40 um (cf104ae).

Sign-off's lock check passed at both levels. ``runs/signoff.csv`` comes from
this run's ``--record``, and ``runs/signoff_srq_tile.txt`` and
``runs/signoff_srq_top.txt`` are its two sign-off outputs.

srq_tile (tile_route_7)
-----------------------

``SIGNOFF PASS srq_tile: 28 passed``. Nothing that the tile is built from
changed since tile_route_6, and it came out the same: sign-off's figures
are equal (setup 0.015 ns, hold 0.012815 ns, 34,391 cells, 8,930.2 um2,
20.124 mW), and its layout picture is byte for byte that of tile_route_6
(``runs/srq_tile_route_6.png``). ``make clock-tree-tile``,
``make scan-shift-tile`` (4 chains), the tile's four-state simulation and
``make tile-vt-mix`` pass (SLVT 15.3% to 12.6%, RVT 77.5% to 83.2%, TT
leakage 78.02 to 66.97 uW).

The release bars were tried on these results as well, beside the run:
``signoff run signoff/srq_tile.toml --release`` on the clone, with its own
output folder, gave ``SIGNOFF PASS srq_tile: 29 passed``
(``runs/signoff_srq_tile_release.txt`` held it; that file now holds the
same check on tile_route_9, release 1.0, with the same figures). That is not a release: the commit
is not the final one (see the README).

srq_top (top_route_6)
---------------------

=============================================  ===================================
Stage (flow's reading)                         Figure
=============================================  ===================================
synthesis                                      52,080 cells
placement (detailed, ideal clocks)             setup -22.08 ps
clock tree, after repair                       setup -22.77 ps (TNS -219.4), hold -80.78 ps; skew.tcl moved 322 registers
global route, after repair                     setup -32.16 ps (TNS -133.0, 13 endpoints), hold +9.79 ps, 375 hold buffers
route                                          0 violations, 45 minutes, 35.4 GB
final, before the ECO (SPEF first)             setup -20.45 ps (TNS -183.1), hold -35.06 ps
ECO: swaps                                     155 + 11 cells faster, 9 + 3 back for hold; setup -17.87 ps
ECO: slew and hold repair to 15 ps             1,140 hold endpoints, 12 left to the delay-cell loop; 1,245 cells added, 1,248 new, resized or moved; hold +7.63 ps before the route
ECO route                                      every signal net, 43 minutes
swaps after the route                          190 + 11 cells faster, 0 + 2 back for hold; setup -13.58 ps, hold +5.02 ps
Vt recovery                                    undone: setup -14.8 ps after it against -13.6 before
=============================================  ===================================

The clock tree and global route stages came out as in the probes of
top_cts_4 and top_cts_5 (cts8) on the same placement: -22.77 and -32.16 ps.

Sign-off (``runs/signoff_srq_top.txt``)::

  OPEN  slack        35 of 36 items passed, 442 s
    fail setup/func/SS: -0.01358 ns (at least 0), update_seq.stats_update.shift[6]$_DFF_P_/QN to update_seq.stats_update.decayed4[393]$_DFF_P_/D; 3 of 18574 endpoints miss, by 0.0281 ns in all [open: setup -20.7 ps at SS in func, 4 of 18,574 endpoints (...
  OPEN  clocks       13 of 16 items passed, 1055 s
    fail port_skew/func/SS/core_clk: 0.05407 ns (at most 0.04705), g_column[1].g_row[7].stage.upd_qubit_out[2]$_DFF_P_/CLK at 0.7423, mean 0.7964; 1 of 7 port registers over [open: clock slew 89.88 ps against 60 at TT on g_column[1].g_row[0].stage.tile_...
    fail slew/func/TT: 158.34 ps (at most 60), update_seq.mstep.cross_pair[1][9]$_DFF_P_/CLK; 76 of 7982 pins over [open: clock slew 89.88 ps against 60 at TT on g_column[1].g_row[0].stage.tile_round_end_discard/CLK, run top_route_5: the port balancing ...
    fail slew/shift/TT: 158.34 ps (at most 60), update_seq.mstep.cross_pair[1][9]$_DFF_P_/CLK; 76 of 7982 pins over [open: clock slew 89.88 ps against 60 at TT on g_column[1].g_row[0].stage.tile_round_end_discard/CLK, run top_route_5: the port balancing...
  FAIL  levels       0 of 1 items passed, 0 s
    fail srq_tile: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL srq_top (not signed off): 27 passed; failed: levels; open: slack, clocks; not applicable: frozen, antenna, rebuilt, record

Passed: lock, size (52,055 cells), placement, design, structure, equiv,
bench, rtl, coverage, grid, parasitics, electrical, corners, crossings (8
of 8), macros, power and IR drop (see below), gatesim, lvs, mutants,
exceptions, constrained, sdc, routing, DRC (the deck on 427 of the die's
2,132 windows, as sign-off draws them), goals and faults. Hold is met at
every corner and mode (+5.02 ps at FF).

The project's checks on the same run:

=============================================  ===================================
Check                                          Result
=============================================  ===================================
``make flat-timing``                           FAIL: SS func setup -13.58 ps (TNS -28.10 ps); SS shift and FF met; hold met everywhere (+17.01 ps at SS, +5.02 ps at FF); views at most 0.70 ps better than flat at any tile pin
``make scan-shift-top``                        SCAN SHIFT PASS, 20 chains
``make clock-tree-top``                        CLOCK TREE PASS (it holds the top's tree to the library's limit, not to 60 ps at TT, and so passed with 76 register clock pins over 60 ps: see below)
``make fourstate``                             FOURSTATE PASS at both levels
``make handoff``                               HANDOFF PASS at both levels
=============================================  ===================================

Vt mix of the top's own cells (``flow/lib/vt_mix.tcl``): SLVT 9.6%, LVT
12.5%, RVT 77.9% of 67,301 cells, 100.5 uW at TT (of 1,260.6 uW with the
macros' views), before and after recovery alike, since the recovery was
undone.

What closed, and what did not
-----------------------------

Closed against top_route_5: the crossing check (8 of 8, with the stale
entry gone), and the clock slew of the port register that top_route_5's
port balancing had moved 112 um (``tile_round_end_discard``, now left
under its own gate).

Better but not met: setup at SS, from -20.74 to -13.58 ps (3 endpoints,
TNS -28.1 ps). The worst path runs from ``update_seq.stats_update.shift[6]``
to ``decayed4[393]``, inside the statistics update.

Broken by ``skew.tcl``:

- Clock slew at TT: 76 register clock pins over 60 ps, worst 158.34 ps at
  ``update_seq.mstep.cross_pair[1][9]``. ``skew.tcl`` moved 74 of the
  M-step's ``cross_pair`` registers as capture registers onto the same
  later leaf, within 25 um of each, which then drove 78 pins; the flow's own
  estimate on the tree stage's database reads 115.5 ps at SS there, where
  the tree of top_route_5 read 44 ps at most but for its one moved port
  register (103 ps). ``make clock-tree-top`` passed it, being held to the
  library's limit.
- Port-register skew at SS: ``g_column[1].g_row[7].stage.upd_qubit_out[2]``
  at 742.3 ps against the port registers' mean of 796.4 ps (54.1 ps, limit
  47.05). At the tree stage the flow put it 11.5 ps after the mean, before
  ``skew.tcl`` moved other registers; what moved it by the route has not
  been read.

Failed on the order of the checks:

- Levels: ``srq_tile: no run of its own has judged this GDS``. The tile's
  and the top's sign-off runs started together, and the top's read the
  tile's report before the tile's run had written it. Run again alone on
  the same results (``signoff run signoff/srq_top.toml --only levels`` with
  its own output folder), levels passed. The same race left the tiles out
  of the top's power: sign-off recorded 85.01 mW (macros 71.0 mW) where
  top_route_5, whose checks started the same way, recorded 407.04 mW
  (macros 393.0 mW, the sixteen tiles at their own run's 20.1 mW each), and
  its IR drop, 2.21%, was computed with that power. Neither figure of this
  run is used in the README; ``make signoff`` now runs the tile's sign-off
  in a first batch and the top's after it (commit 9357e8c).

Fixes made since, from this run's databases and probes, none run through
``make signoff``:

- ``skew.tcl`` (commit 9357e8c): a leaf takes at most two moved
  registers, and a pass's moves onto a leaf whose registers then read more
  than 45 ps of slew in the estimate go back. On
  make signoff 5's placement with ``gate_balance.tcl`` (probe cts12, three
  threads), it moved 55 registers, two of them back for slew, and the
  estimate then read 43.3 ps at most on any register clock pin, against
  115.5 ps on this run's tree stage; the tree stage ended at -24.19 ps (TNS
  -240.2) and hold -8.69 ps after 189 hold buffers, and its global route
  at -10.62 ps (TNS -24.8, 5 endpoints), hold +10.04 ps after 325 hold
  buffers, against cts11's -10.02 ps without the bounds.
- ``flow/srq_top/gate_balance.tcl`` (commits 198b8f8, 9744bda): the tree
  builder's delay chains trimmed and the clock gates' trees and their
  leaves balanced before repair; probe cts11 took global-route setup from
  -32.2 to -10.0 ps on make signoff 5's placement (``runs/top_cts_5.rst``).
- ``vt_swap.tcl`` (commit 03104e4): a swap round that leaves the worst
  setup slack worse is undone. Here the swaps after the ECO route went to
  -7.6 ps in their first round and back to -13.6 ps in the second, whose 11
  faster cells pushed two cells of the first under the hold margin; run
  again with the change on this run's ECO-routed database (one thread,
  scratch folder), the swaps stopped at -7.61 ps with hold +8.08 ps.
