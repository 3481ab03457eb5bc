srq_top LVS 1: the tile cell that LVS read as differing, and the bent M6 wires
==============================================================================

Probes on the results of ``make signoff`` 4 (top_route_4, commit a51e74f),
read in folders of their own, one or two threads on CPUs 12 to 14. None of
this is a ``make signoff`` run.

The cause
---------

Sign-off's LVS of top_route_4 failed the item ``gds/cells``: "srq_tile is
not drawn as in its library", that is, the ``srq_tile`` cell in the top's
GDS against the tile's own ``6_final.gds``. The deck also found 78 marks of
``M6.AUX.3`` ("M6 may not bend").

A comparison of the two, in the klayout Python module, cell by cell and
layer by layer (merged regions, exclusive or), of ``srq_tile`` and each of
the 216 cells below it, found one difference: the via cell
``VIA_VIA56_3_2_66_58``, on M6 (60/0), two rectangles of 2 nm, 0.000416 um2
in all. Its shapes in the two files::

  tile's GDS   M6 (-52,-97;52,97) nm, M5 one box, V5 six cuts     (18 parents)
  top's GDS    M6 (-52,-99;52,99) and (-52,-97;52,97) nm,
               M5 two boxes, V5 twelve cuts                       (38 parents)

Both levels' power grids define a via of that name, with M6 ends of 97 nm
(the tile) and 99 nm (the top). The flow's GDS merge (``def2stream.py``)
keeps the top's ``VIA_`` cells from its DEF and then reads the tile's GDS
into the same layout, where a cell of a name that exists takes the second
file's shapes as well. Every tile in the top's GDS therefore drew the union,
an M6 2 nm longer at each end.

The 78 bent-M6 marks are those ends. The marks at (155.545, 404.288) and
(155.649, 404.288) um, for example, are the lower corners of the via at
(155.598, 404.386) um inside a tile (``g_column[1].g_row[3]``): 404.386 -
0.099 = 404.287, where the tile's own via ends at 404.289. The five marks
read this way all lay at such a via.

The standard cells in the top's GDS hold every shape twice for the same
reason (the platform's GDS and the tile's GDS both define them), for
example 666 shapes in ``SDFHx4_ASAP7_75t_L`` against 333 in the tile's GDS.
The doubled shapes coincide, and sign-off's LVS passed top_route_3 with them;
they are left as they are.

The fix and its probes
----------------------

``scripts/gds_unique_vias.py`` renames each ``VIA_`` cell of a level's GDS
to ``<level>_VIA_``, keeping every shape and reference; the tile's final
stage runs it on its GDS before the top merges it, and the top's ECO stage
on its own (commit 41a96d7). A chip that merges either GDS beside its own
vias then meets no name of theirs either.

=============================================================  ==========================================
Probe                                                          Result
=============================================================  ==========================================
the script on a copy of the tile's GDS                         11 via cells renamed; a second run renamed none
the script on a kit standard-cell GDS (no ``srq_tile``)        fails: "no cell srq_tile", exit 1
the flow's ``do-gds`` of top_route_4's ECO DEF with the        29 via cells of the top renamed; no
renamed tile GDS, then the script on the top's GDS             ``VIA_`` cell left
sign-off ``--only lvs``, top, on that GDS (scratch copy of     6 of 7 items pass: ``gds/cells`` passes and
``signoff/srq_top.toml``, the renamed tile GDS as the          the connections are traced; ``gds/wires``
tile's library)                                                fails on the same 13 M2 wires as before
sign-off ``--only lvs``, tile, on the renamed tile GDS         PASS, 7 of 7 items
=============================================================  ==========================================

The 13 M2 wires that ``gds/wires`` still misses are in the DEF that the
ECO route wrote after ``extract_parasitics`` (``runs/top_route_4.rst``),
which this probe reused; the ECO route now writes its database before the
extraction. The DRC deck was not run on the probe's GDS, so the 78 bends'
removal is read from the geometry above, not from the deck; the next
``make signoff`` runs it.

The ECO's hold margin
---------------------

In the same probes, ``eco.tcl`` of 41a96d7 ran on top_route_4's routed
database (``6_final.odb`` and ``6_final.spef`` of the base variant) with
the buffer and delay-cell hold repair aimed at 15 ps in place of 5 (two
threads, CPUs 12 and 13, 5 min). Its reading before the route, on the
global-route estimate of the touched nets: hold -10.29 ps against -19.74 ps
in top_route_4's own ECO log at 5 ps, setup +2.71 ps in both; 1,402 cells
added, new, resized or moved, and 53 endpoints left to the delay-cell loop
(48 at 5 ps). The route and the swaps after it were not run on this probe.

``eco_swap.tcl`` of fa9b5db, run alone on a copy of top_route_4's ECO
database (three threads, CPUs 12 to 14), ran to its end and read setup
+11.58 ps and hold +0.50 ps at FF (45 cells made slower for hold in the
first round, none in the second, 114 paths left under 5 ps), which is why
the margin before the route was raised. ``recover.tcl`` then ran on its
result and had passed its RVT steps down to the 35 ps threshold (7,109
cells swapped, setup +10.2 ps, hold +0.5 ps) when it was stopped, to free
its CPUs; it did not end on this probe (it ended on top_eco_4).
