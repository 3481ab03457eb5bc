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
