srq_tile Vt recovery 1
======================

``flow/srq_tile/recover.tcl`` was run on the routed tile of the first route
(``make tile-recover``, margin 15 ps), with the final SPEF read once for each
corner. It swaps LVT and SLVT cells to their RVT twins by setup slack at the
slow corner, in rounds from 150 ps down to 25 ps, and puts back every swapped
cell that then sits on a path under the margin. The kit's three flavours share
one footprint, so the routing is unchanged. The result is
``7_recover.odb``, beside the final database.

From the stage's log::

  threshold 150 ps: 1332 cells to RVT, 0 put back, worst slack 3.7 ps
  threshold 100 ps: 538 cells to RVT, 0 put back, worst slack 4.0 ps
  threshold 70 ps: 674 cells to RVT, 5 put back, worst slack 4.3 ps
  threshold 50 ps: 965 cells to RVT, 113 put back, worst slack 4.3 ps
  threshold 35 ps: 941 cells to RVT, 258 put back, worst slack 4.4 ps
  threshold 25 ps: 758 cells to RVT, 498 put back, worst slack 4.4 ps

=============================  ==================  ==================
Figure (flow, final SPEF)      Before recovery     After recovery
=============================  ==================  ==================
RVT cells                      29,544 (75.3%)      33,878 (86.3%)
LVT cells                      3,795 (9.7%)        1,206 (3.1%)
SLVT cells                     5,916 (15.1%)       4,171 (10.6%)
setup WNS at SS                +4.17 ps            +4.39 ps
hold WNS at FF                 +4.69 ps            +4.97 ps
hold WNS at SS                 +14.60 ps           +18.76 ps
leakage at TT                  77.4 uW             58.6 uW
leakage at SS                  513 uW              395 uW
=============================  ==================  ==================

Cells are counted without taps and fill. The mix met the specification's
limits (SLVT at most 28%, RVT at least 30%) before recovery too. Recovery
cuts TT leakage by 24%.

Not checked
-----------

The recovered database was not streamed to GDS and was not signed off. Its
timing above is the flow's own, with the SPEF of the unrecovered layout,
which the swaps do not change. ``make tile-recover`` runs it on
``6_final.odb`` only, and the final stage does not use it yet.
