srq_top ECO 6: port registers and the last setup by clock-pin delays
======================================================================

Probes of the ECO stage's first session (``flow/srq_top/eco.tcl``, up to
``6_eco_placed.odb``, before its route) on the routed database of ``make
signoff`` 6 (commit dbe9bba, top_route_6: ``6_final.odb`` and the flow's
``6_final.spef`` of its base variant, the tile views of the same run), in a
scratch folder, three threads on CPUs 12 to 14, while ``make signoff`` of
6a153b7 went on. None of this is a ``make signoff`` run, and none of it was
routed in detail: the figures are the flow's, on the extraction read back,
with the ECO's new nets unannotated.

The port register that sign-off failed
--------------------------------------

Sign-off of top_route_6 read ``g_column[1].g_row[7].stage.upd_qubit_out[2]``
(a scan chain's last register, driving ``scan_out``) 54.07 ps before the
mean clock arrival at SS, against 47.05. The mean there is that of all 7,600
core_clk registers (796.4 ps), the one from which the SDC counts the port
budgets. Two causes, read on the run's databases with the flow's estimate
and with sign-off's SS extraction:

=====================================================  ============  ============  ============
Figure (SS, ps)                                        after tree    global route  routed
=====================================================  ============  ============  ============
all core_clk registers, mean                           829.4         829.4         796.4
the nine port registers of port_clocks.tcl, mean       809.4         809.4         773.5
``upd_qubit_out[2]``                                   819.3         819.0         742.3
=====================================================  ============  ============  ============

- ``port_clocks.tcl`` balanced the port registers to their own mean, which
  stood 20 ps before that of all registers. It now takes the mean of all of
  the clock's registers (``register_mean_arrival`` in ``tree.tcl``).
- The route moved the branches of the register tree apart. Traced from the
  root, the branch to the north tiles (``clkbuf_1_1_*`` and below, up to
  ``clkbuf_leaf_67``) came out 77 ps earlier than the placement's estimate,
  the south branch (``clkbuf_1_0_*`` to ``clkbuf_leaf_108``) 27 ps earlier;
  both branches' trunk nets run on M5 and M6 (40% to 98% of each net's
  length on M5, by the DEF), the leaves on M2 and M3. The placement's
  estimate takes every clock wire as M5 and sees no such difference; the
  ECO, on the extraction, does.

The ECO's clock-pin step
------------------------

``flow/srq_top/eco_clocks.tcl`` runs in ``eco.tcl`` after the swaps and
before the slew and hold repair. Each port register more than 20 ps before
the mean gets BUFx2 buffers at its clock pin; one more than 20 ps after it
moves to a leaf of its own tree within 40 um. Each register still under the
10 ps setup margin gets a buffer at its clock pin where the paths it
launches and the hold at the same data pin (to 10 ps) leave room, or else a
net of its own tree, within 40 um, that clocks it later within that room;
where the capture side has no room, the worst path's launching register
moves to a net that clocks it earlier. The extraction is read again after
each step: without that, the registers left on a leaf that a moved register
had shared read 2.4 to 3 ps earlier (``decayed4[393]`` fell from -15.9 to
-18.3 ps on the second probe), since OpenSTA drops the parasitics of a net
whose pins change.

======================================  ==================  ==================
Figure (flow, SS)                       top_route_6's ECO   this probe (eco5)
======================================  ==================  ==================
setup after the swaps                   -17.87 ps           -15.88 ps (03104e4's undo)
port registers, worst from the mean     not read            -4.6 to +22.7 ps (9 buffers)
setup after the clock-pin step          n/a                 -7.64 ps, TNS -23.4 ps
clock-pin changes                       n/a                 7 buffers, 2 moves
before the ECO route: setup             -17.87 ps           -7.64 ps
before the ECO route: setup TNS         -80.4 ps            -33.3 ps
before the ECO route: hold              +7.63 ps            +10.56 ps
cells added                             1,245               1,261
======================================  ==================  ==================

The port register ``update_seq.mstep.mean_pair[1][37]`` stays 22.7 ps after
the mean: it sits behind a clock gate, whose tree the step leaves alone. The
endpoints left under zero are ``stats_update.decayed4[350]`` (-7.6 ps, 7.4
ps of hold room at its data pin, less than a buffer's 13 ps),
``decayed4[394]`` (-5.9 ps, 12.1 ps of room, which no buffer and no net of
its tree fits), ``mstep.det19[48]`` (-5.5 ps, no hold room), ``decayed4[393]``
(-3.7 ps, after a 19.4 ps buffer) and ``det19[47]`` (-0.6 ps). The
launching registers of the first three (``shift[6]``,
``variance_product18[4]``) have no net of their own tree within 40 um that
clocks them 3 to 15 ps earlier.

Not run: the ECO route and the swaps after it, whose figures decide; this
step enters ``make signoff`` with the next run.
