Hand-off 1: the delivered views of make signoff 4
=================================================

``make handoff`` of commit 6b0a5c2, pointed at the final results of
tile_route_5 and top_route_4 (``HANDOFF_TILE_FROM``, ``HANDOFF_TOP_FROM``),
on twelve threads, wrote both folders in 2 min 44 s::

  9 files expected, modes func shift
  HANDOFF PASS srq_tile
  9 files expected, modes func shift
  HANDOFF PASS srq_top

Each SDC was written from the final database with its SPEF read first, and
holds every budget as a number. ``make flat-timing`` then read the delivered
netlists, SPEF, tile Liberty and top SDCs instead of the project's
constraints:

=============  =================================  =================================
Corner, mode   project's SDC (top_route_4)        delivered SDC
=============  =================================  =================================
SS func        setup +11.74, hold +12.95 ps       setup +11.74, hold +12.95 ps
SS shift       setup +296.18, hold +12.95 ps      setup +296.18, hold +12.95 ps
FF func        setup +232.58, hold -3.09 ps       setup +232.61, hold -3.09 ps
FF shift       setup +542.74, hold -3.09 ps       setup +542.74, hold -3.09 ps
=============  =================================  =================================

The views again read at most 0.69 ps better than flat timing at any tile
pin. The small differences at FF come from the reference register of the
port budgets, which the delivered SDC fixes as it was chosen with both
corners loaded, where the project's SDC chooses it again in each corner's
session (hold TNS at FF -3.09 against -4.58 ps). Flat timing fails at FF
for the hold miss of top_route_4 in both readings.

The top's Liberty views in this folder were written by ``views.tcl`` of
a51e74f, which read the SDC before the SPEF; the current script reads the
SPEF first. The top's GDS and LEF carry the routing faults of top_route_4.
