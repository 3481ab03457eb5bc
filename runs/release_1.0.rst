Release 1.0: commit 5ebb5fd
===========================

Release 1.0 is commit 5ebb5fd. Its ``make signoff`` ran once, in one
invocation, on a fresh clone placed beside the locked limits, with an empty
build folder (runs tile_route_9 and top_route_8, ``runs/top_route_8.rst``):

=============================  ==============================================
Item                           Figure
=============================  ==============================================
command                        ``make signoff NUM_CORES=8 FLOW_CPUS=0-7 SRQ_TOP_THREADS=12 SRQ_TOP_CPUS=0-11 CHECK_CPUS=0-11``
threads                        tile flow 8 (CPUs 0 to 7), top flow 12 (CPUs 0 to 11), checks three at a time on CPUs 0 to 11
start, end                     04:17:11 to 10:15:51 UTC, 2026-12-27
duration                       5 h 58 min 39 s (wall clock), exit status 0
peak memory                    36.2 GB (the top's route)
=============================  ==============================================

Its verdict lines (``runs/signoff_srq_tile.txt``,
``runs/signoff_srq_top.txt``)::

  SIGNOFF PASS srq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
  SIGNOFF PASS srq_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

with ``FLAT TIMING PASS srq_top``, ``SCAN SHIFT PASS`` and ``CLOCK TREE
PASS`` at both levels, ``FOURSTATE PASS`` and ``HANDOFF PASS`` at both
levels, and both Vt-mix checks passing, in the same command.
``signoff/pending`` holds no row at this commit.

Release bars
------------

``signoff run signoff/NAME.toml --release``, each with its own output
folder, on that run's results in the same clone:

- srq_tile: started 05:26:50 once the tile's stages had ended, beside the
  top's flow, on three threads (CPUs 12 to 14); 17 min 58 s, peak 8.1 GB::

    SIGNOFF PASS srq_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels

  Its record check compared the tile's figures with ``runs/signoff.csv`` as
  committed before this run (tile_route_8's, equal to this run's) and
  passed (17 of 17). Output: ``runs/signoff_srq_tile_release.txt``.

- srq_top: started 10:16:57 after ``make signoff`` had ended, on CPUs 0 to
  11; 49 min 14 s, peak 18.5 GB::

    SIGNOFF PASS srq_top: 31 passed; not applicable: frozen, antenna, rebuilt

  Its record check compared the top's figures with ``runs/signoff.csv`` as
  this run's ``--record`` had written it, and passed (21 of 21); the deck
  ran on the same 427 of the die's 2,132 windows. Output:
  ``runs/signoff_srq_top_release.txt``.

Both levels pass the release bars with nothing open.

Targets and results
-------------------

The figures come from one ``make signoff`` run of commit 5ebb5fd, release
1.0, from a clean clone beside the locked limits with an empty build folder
(run top_route_8, whose tile is tile_route_9; ``runs/top_route_8.rst``),
unless the Run column names another. Both levels sign off: ``SIGNOFF PASS``
for ``srq_tile`` (28 checks) and ``srq_top`` (30 checks) in that run, with every
project check of ``make signoff`` passing, and ``signoff/pending`` holds no row.
Release 1.0 is commit 5ebb5fd; the release bars (``signoff run
signoff/NAME.toml --release``) on that run's results are recorded above: ``SIGNOFF PASS`` at both levels (29 checks for the
tile, 31 for the top).

.. list-table::
   :header-rows: 1
   :widths: 22 22 44 12

   * - Target
     - Limit
     - Measured
     - Run
   * - tile sign-off
     - SIGNOFF PASS
     - **SIGNOFF PASS**, 28 checks; release bars pass (29 checks)
     - tile_route_9
   * - core clock, tile
     - 941 ps at SS, hold at SS and FF
     - setup +15.0 ps, hold +12.8 ps (sign-off)
     - tile_route_9
   * - throughput, tile
     - 1.0625 points/ns
     - 1 point a cycle, 1.0627 points/ns
     - tile bench, workload
   * - throughput, block
     - 17.0 points/ns
     - 16 points a cycle, 17.003 points/ns
     - top bench, workload
   * - latency, IQ to LLR
     - 14 cycles
     - 13 cycles
     - both benches
   * - refresh after round end
     - 1,000 cycles
     - 955 cycles
     - top bench, workload and rounds
   * - tile cells (synthesized, scan)
     - 81,000 (1.5 x 54,000)
     - 34,391
     - tile_route_9
   * - tile die area (goal)
     - at most 8,931 um2
     - 8,930.2 um2 (sign-off)
     - tile_route_9
   * - tile static IR drop
     - 0.5%
     - 0.40% (sign-off)
     - tile_route_9
   * - tile port-register skew
     - 47.05 ps
     - 33.1 ps at SS (sign-off)
     - tile_route_9
   * - tile clock-tree slew at TT
     - 60 ps
     - 30.3 ps (sign-off); CLOCK TREE PASS (``make clock-tree-tile``, which holds the tree to 60 ps at TT)
     - tile_route_9
   * - tile Vt mix (SLVT, RVT)
     - at most 28%, at least 30%
     - 15.3%, 77.5% before recovery; 12.6%, 83.2% after
     - tile_route_9
   * - tile TT leakage
     - reported
     - 78.02 uW before recovery, 66.97 uW after
     - tile_route_9
   * - tile DRC, LVS
     - clean
     - clean (sign-off)
     - tile_route_9
   * - top sign-off
     - SIGNOFF PASS
     - **SIGNOFF PASS**, 30 checks; release bars pass (31 checks)
     - top_route_8
   * - core clock, top
     - 941 ps at SS, hold at SS and FF
     - setup +7.3 ps at SS; hold +9.5 ps at SS, +0.07 ps at FF (sign-off)
     - top_route_8
   * - top flat timing
     - met at SS and FF, func and shift
     - FLAT TIMING PASS: SS func setup +7.34 ps; hold +9.49 ps at SS, +0.07 at FF; shift met; views at most 1.05 ps better than flat
     - top_route_8
   * - top cells (own logic)
     - 54,000 (1.5 x 36,000)
     - 52,055 (sign-off's ``synth_cells``; its size check passes)
     - top_route_8
   * - top power
     - reported
     - 407.76 mW at TT on the workload, the tiles included (sign-off)
     - top_route_8
   * - top die area (goal)
     - at most 207,800 um2
     - 207,771 um2 (253.8 x 818.64 um, from the outline); goals pass
     - top_route_8
   * - top slew
     - 320 ps
     - met, 273.8 ps at worst at SS (sign-off)
     - top_route_8
   * - top routing, DRC, LVS
     - clean
     - clean (sign-off; the deck on 427 of 2,132 windows, as sign-off draws them)
     - top_route_8
   * - top clocks (port skew, clock-pin slew)
     - 47.05 ps, 60 ps at TT
     - port skew 16.9 ps at SS; clock-pin slew 40.0 ps at TT (sign-off)
     - top_route_8
   * - top static IR drop
     - 2.5%
     - 2.32% VDD, 1.90% VSS (sign-off)
     - top_route_8
   * - top scan shift
     - every chain
     - 20 chains, pass
     - top_route_8
   * - top Vt mix (SLVT, RVT)
     - at most 28%, at least 30%
     - 11.4%, 76.6%; recovery ran and was undone by its guard (hold -0.0 ps after it, +0.07 before), so before and after are the same
     - top_route_8
   * - top TT leakage, own cells
     - reported
     - 108.6 uW before and after (no recovery kept); the recovery probe top_eco_4 took another database from 85.7 to 57.8 uW
     - top_route_8
   * - equivalence, RTL comparison (top)
     - pass
     - pass
     - top_route_8
