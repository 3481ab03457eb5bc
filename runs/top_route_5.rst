make signoff 5: both levels from synthesis at commit 41a96d7
=============================================================

``make signoff`` of commit 41a96d7, in one invocation, on a fresh clone
placed beside the locked limits, with an empty build folder: the tile
(tile_route_6) on eight threads on CPUs 0 to 7, the top (top_route_5) on
twelve threads on CPUs 0 to 11, then the checks three at a time on CPUs 0
to 11. It started at 09:19; the tile's views were written at 10:15, the
top's route ended at 12:11, its ECO stage at 13:37, and the checks started
at 13:45. The command ended at 14:25 with exit status 2 after 5 h 06 min
(peak 36.9 GB, in the top's route). The tile signs off. The top does not:
it misses setup at SS by 20.7 ps, clock slew at TT on one pin and the
crossing check on a stale entry of its configuration.

The first try of this run, from a clone of fa9b5db started at 09:05, was
stopped in the tile's placement at 09:19, once the cause of the LVS
miss of top_route_4 had been found (``runs/top_lvs_1.rst``), so that the
run would carry its fix; nothing of it is used.

This run is the first with: the ECO route writing its database before the
extraction, the port-register balancing leaving gated registers in place,
synthesis keeping registers that load a constant, the ECO buffering the
nets of its delay cells, swaps for hold after the ECO route, the ECO's hold
repair aimed at 15 ps, the top's Vt recovery, the GDS via cells named by
level, and ``make handoff`` inside ``make signoff``.

Sign-off's lock check passed at both levels. ``runs/signoff.csv`` comes from
this run's ``--record``, and ``runs/signoff_srq_tile.txt`` and
``runs/signoff_srq_top.txt`` are its two sign-off outputs.

srq_tile (tile_route_6)
-----------------------

``SIGNOFF PASS srq_tile: 28 passed``. The tile came out as in tile_route_5
(sign-off's figures are the same: setup 0.015 ns, hold 0.012815 ns, 34,391
cells, 8,930.2 um2, 20.124 mW), since nothing that it is built from changed
but the renaming of its GDS's 11 via cells to ``srq_tile_VIA_*``, which its
LVS passed.
``make clock-tree-tile``, ``make scan-shift-tile`` (4 chains) and the tile's
four-state simulation pass. Vt mix (``make tile-vt-mix`` in the run):
SLVT 15.3%, LVT 7.2%, RVT 77.5% and 78.02 uW at TT before recovery; SLVT
12.6%, LVT 4.2%, RVT 83.2% and 66.97 uW after (PASS against at most 28% and
at least 30%).

srq_top (top_route_5)
---------------------

=============================================  ===================================
Stage (flow's reading)                         Figure
=============================================  ===================================
synthesis                                      52,080 cells
placement (detailed, ideal clocks)             setup -22.08 ps
clock tree, after repair                       setup -58.52 ps (TNS -3,106.5), hold -8.84 ps, 768 hold buffers
global route, after repair                     setup -41.24 ps (TNS -2,152.4, 106 endpoints), hold +6.93 ps
route                                          0 violations, 50 minutes, 36.9 GB
final, before the ECO (SPEF first)             setup -31.91 ps (TNS -1,154.1), hold -30.67 ps
ECO: swaps                                     547 + 34 cells faster; setup -21.06 ps
ECO: slew and hold repair to 15 ps             1,300 hold endpoints, 169 hold buffers, 4 left to the delay-cell loop; 1,478 cells added or changed; hold +15.01 ps before the route
ECO route                                      every signal net, 0 violations, 47 minutes
swaps after the route                          207 + 21 cells faster, 1 slower for hold; setup -20.74 ps, hold +3.95 ps
Vt recovery                                    undone: setup -20.8 ps after it against -20.7 before
=============================================  ===================================

Sign-off (``runs/signoff_srq_top.txt``)::

  FAIL  equiv        6 of 7 items passed, 200 s
          fail pending/*: nothing fails under the pending row srq_top:equiv: remove the row
  FAIL  electrical   13 of 14 items passed, 444 s
          fail pending/*: nothing fails under the pending row srq_top:electrical: remove the row
  OPEN  slack        35 of 36 items passed, 448 s
          fail setup/func/SS: -0.020742 ns (at least 0), update_seq.mstep.variance_product18[4]$_DFF_P_/QN to update_seq.mstep.det19[48]$_DFF_P_/D; 4 of 18574 endpoints miss, by 0.047 ns in all [open: hold -4.1 ps at FF in func and shift, 12 of 16,949 endpoints 
  FAIL  crossings    7 of 8 items passed, 454 s
          fail qualified/ahb_slave.req_address: ahb_slave.transfer_key: matches no crossing that an earlier entry has not taken; see crossings/crossings.tsv (an input that the SDC times as synchronous counts once from names it)
  FAIL  rtl          6 of 7 items passed, 464 s
          fail pending/*: nothing fails under the pending row srq_top:rtl: remove the row
  FAIL  lvs          7 of 8 items passed, 835 s
          fail pending/*: nothing fails under the pending row srq_top:lvs: remove the row
  FAIL  clocks       14 of 16 items passed, 1064 s
          fail slew/func/TT: 89.88 ps (at most 60), g_column[1].g_row[0].stage.tile_round_end_discard$_DFF_P_/CLK; 1 of 7982 pins over
          fail slew/shift/TT: 89.88 ps (at most 60), g_column[1].g_row[0].stage.tile_round_end_discard$_DFF_P_/CLK; 1 of 7982 pins over
  FAIL  routing      6 of 7 items passed, 1559 s
          fail pending/*: nothing fails under the pending row srq_top:routing: remove the row
  FAIL  drc          3 of 4 items passed, 2513 s
          fail pending/*: nothing fails under the pending row srq_top:drc: remove the row
  SIGNOFF FAIL srq_top (not signed off): 21 passed; failed: equiv, rtl, crossings, routing, drc, lvs, clocks, electrical; open: slack; not applicable: frozen, antenna, rebuilt, record

Every failed item but three is the pending row of a miss of top_route_4
that no longer fails (equiv, rtl, routing, drc, lvs, electrical). The three
that fail on their own: setup at SS (slack), one clock pin's slew at TT
(clocks) and the crossing entry (crossings). DRC ran the deck on 427 of the
die's 2,132 windows, as sign-off draws them. Hold is met (+3.19 ps), IR
drop, power (407.04 mW at TT), size (52,055 cells by sign-off's count),
macros, placement, grid, gatesim, mutants, bench, coverage and the SDC
checks pass.

The project's checks on the same run:

=============================================  ===================================
Check                                          Result
=============================================  ===================================
``make flat-timing``                           FAIL: SS func setup -20.74 ps (TNS -47.00 ps); hold met everywhere (+7.45 ps at SS, +6.06 ps at FF); SS shift and FF met; views at most 0.76 ps better than flat at any tile pin
``make scan-shift-top``                        SCAN SHIFT PASS, 20 chains
``make clock-tree-top``                        CLOCK TREE PASS (it holds the top's tree to the library's limit, not to 60 ps at TT: see below)
``make fourstate``                             FOURSTATE PASS at both levels
``make handoff``                               HANDOFF PASS at both levels
=============================================  ===================================

Vt mix of the top's own cells (``flow/lib/vt_mix.tcl``): SLVT 11.5%, LVT
12.5%, RVT 75.9% of 67,784 cells, 115.3 uW at TT (of 1,275.4 uW with the
macros' views), before and after recovery alike, since the recovery was
undone.

What closed, and what did not
-----------------------------

Closed in this run, each against its miss in top_route_4:

- Routing, DRC's patch marks and LVS: with the database written before the
  extraction, routing passes 6 of 7 items and LVS 7 of 8 (in each, only the
  pending row that nothing fails under); LVS's tile cell now matches its
  library, with the via cells named by level.
- Equivalence and the RTL comparison: both pass; every register pairs and
  proves.
- Slew: passes (electrical 13 of 14, only the pending row).
- Hold: met at every corner and mode in sign-off and in flat timing; the
  ECO's repair to 15 ps left +3.95 ps after its route by the flow.

Missed:

- Setup at SS, -20.74 ps on 4 endpoints, worst
  ``update_seq.mstep.variance_product18[4]`` to ``det19[48]``. The tree of
  this run, on the placement that the 812 kept registers gave, left the
  clock gates' register means from -62 to +120 ps around the mean, and this
  path runs between two M-step gates 68.6 ps apart; setup repair stopped at
  -58.5 ps after the tree and -41.2 ps at global route, and the ECO's swaps
  cannot speed the SLVT cells left on it. Probe ``runs/top_cts_4.rst``:
  moving registers within their own gate's tree took the tree stage to
  -22.8 ps and global route to -33.4 ps (TNS -142.4 against -2,152.4); the
  late M-step gates remain the cause.
- Clocks: one register clock pin at 89.88 ps of slew at TT against 60,
  ``g_column[1].g_row[0].stage.tile_round_end_discard``, a port register
  that the port balancing moved onto a leaf whose buffer stood 112 um away,
  after the tree's long wires had been buffered. Fixed in
  ``port_clocks.tcl`` (leaves within 40 um only, else a chain of its own),
  not run. ``make clock-tree-top`` did not see it, since it holds the top to
  the library's limit, which the chains' inner nets need: a weakness of the
  project's check.
- Crossings: the qualified crossing's entry ``ahb_slave.transfer_key``
  matched nothing, since synthesis no longer merges it with the request
  address bits. Removed from ``signoff/srq_top.toml``; sign-off
  ``--only crossings`` with that change on this run's results passed 8 of 8.
- Vt recovery of the top: undone by its own guard, since setup was short
  before it.
