srq_top correlation 1: the flow's readings against sign-off's
==============================================================

On the signed database of top_route_3 (``eco/6_final.odb``), the flow's ECO
read -9.5 ps of setup at SS after its swaps and its hold repair had left
+10 ps, while sign-off read +10.6 ps of setup, -15.9 ps of hold at SS and
-17.2 ps at FF. The worst path of each class was read in openroad sessions set
up like the flow's and like sign-off's, one difference at a time. The
sessions are probes on that database and changed nothing in it.

Readings of one database
------------------------

``iq`` is ``iq_valid[7]`` into ``g_column[0].g_row[7].tile`` (hold at FF),
``scan`` is ``update_seq.upd_class[1]`` into ``update_seq.record[35]/SI``
(hold at SS). No flow hold margins are in these figures.

=====================================================  ========  =======  =======
Session                                                setup SS  scan SS  iq FF
=====================================================  ========  =======  =======
sign-off (``signoff run``, top_route_3)                +10.6     -15.9    -17.2
SS and FF, flow SPEF, SDC read before the SPEF                   -15.9    -49.6
SS and FF, sign-off's SPEF, SDC read before the SPEF             -15.9    -49.6
FF alone, sign-off's SPEF, SDC read before the SPEF                       +29.8
FF alone, sign-off's libraries, SPEF read first                           -17.15
SS and FF, flow SPEF, SPEF read first                  +10.62    -15.90   -16.58
=====================================================  ========  =======  =======

The flow's own extraction and sign-off's read the same on every path here,
and so do the kit's clock-gate Liberty and sign-off's copy of it, whose
enable conditions are taken out. The difference is the port budgets' reference
register. ``at_mean_arrival`` picks the register nearest the mean clock
arrival when the SDC is read, on whatever parasitics are loaded then. The ECO
read its SDC straight after the database, with none, and got
``g_column[0].g_row[4].stage.shot_data_out[27]``, 48.6 ps later than the
routed mean at FF (501.7 ps against 453.1), so every IQ input launched 48.6 ps
late and read that much better for hold. With two corners loaded the choice
is the register nearest the mean at both, which gave a different register
and -49.6 ps. Read after the SPEF, the choice is
``core_regs.g_stats_data[0].data[52]``, within 0.6 ps of sign-off's at FF.

Fix: ``eco.tcl`` reads the SPEF of each corner before the SDC. The ECO's
final reading then agrees with sign-off's within 0.6 ps at both corners on
this database (last row), and the hold repair and the hand-off SDC, which
``write_sdc`` writes with the chosen register, follow sign-off's budgets.

Before the route
----------------

The tree and global route stages read the SDC with placement parasitics. The
reference register that the tree stage chose,
``g_column[0].g_row[7].stage.upd_data_out[41]``, stood 8.5 ps before the
routed mean at FF and 20.6 ps at SS. Clock arrivals estimated from placement
(``set_wire_rc -clock -layer M5``) against the routed extraction, on the same
netlist:

=============================================  ==========  ==========
Clock pin                                      SS          FF
=============================================  ==========  ==========
mean of the top's registers                    +36.1 ps    +15.0 ps
south tiles (rows 0 to 4)                      +19.7 to +58.7  +4.1 to +31.9
north tiles (rows 6 and 7)                     -19.1 to +3.0   -26.7 to -8.2
=============================================  ==========  ==========

(estimate minus routed). The estimate is late on the short nets of the
register tree and the south tiles' chains and early on the north tiles'
long chains, whose BUFx16f stages drive about 100 um each (routed: 20 to
24 ohm/um with vias, against 19.3 for M5). Two trials of one wire RC for
every clock net (0.029 kohm/um and 0.137 fF/um; 0.038 and 0.120) left an
rms error of 27 and 35 ps over the tiles, so no single clock wire setting
removes it. For a north tile's IQ inputs at FF the estimate is optimistic by
the tile's error plus the reference register's (up to 26.7 + 12 ps), which
is how the tree stage's repair read +9.1 ps on the IQ path that read -16.6
after the route.

These offsets stay in the stages before the route. The hold that they leave
is repaired in the ECO stage, on the routed extraction and the budgets as
sign-off reads them (``top_eco_2``).

Hold misses and their clocks
----------------------------

The scan path into ``update_seq.record[35]/SI`` (-15.9 ps at SS) runs
straight from ``update_seq.upd_class[1]/QN``. Its launch flop hangs on the
register tree at 726.6 ps; ``record[35]`` hangs behind the record register's
clock gate, whose branch (a delay buffer before the gate and two levels after
it) puts it at 837.2 ps. The chain joins the two because they stand side by
side, and 110.6 ps of skew, less 25.4 ps of common-path pessimism, leave the
bare QN-to-SI connection short.

The IQ inputs of the north tiles at FF are timed from the reference register
at its early arrival (422.4 ps) through the port strip's hold and input
buffers to the tile pin (482.0 ps). The tile's clock pin is at 393.3 ps and
its view asks 97.9 ps of hold at the pin, its own insertion included, so the
data must arrive by 499.2 ps. The north tiles' clock chains make them the
latest tiles (tile pins 340.8 to 369.1 ps at FF, mid arrival, against 283.4
to 321.5 ps in rows 0 to 5), and only rows 5 to 7 miss: -16.6 ps in row 7
of the west column, -10.8 ps in row 6, -6.3 ps in row 5 of the east column.
The IQ valid pin has the least setup room of the IQ pins, which is why the
hold repair could not buffer it.

Scan enable in shift
--------------------

Flat timing read scan_en 223.5 ps short of hold at the top's clock-gate test
enables in shift. The path started at the fabric clock's budget (its mean
arrival, 222.6 ps at SS) and ended at core clock gates (753.6 ps required).
One transition of ``scan_en`` cannot be both that early for the core clock's
budget and within it, and the flow's sessions already left those cross-clock
checks out, in a file of their own that flat timing did not read. With the
exceptions in ``srq_top.common.sdc`` for every session that leaves the enable
free, the same database and views read, in shift (sign-off's extraction):

==========================================  ==========  ==========
scan_en into the top's clock-gate enables   SS          FF
==========================================  ==========  ==========
hold, fabric clock's budget                 -223.5 ps   -121.9 ps
hold, core clock's budget                   +275.8 ps   +171.4 ps
core / fabric clock mean arrival            775.9 / 239.5 ps  453.1 / 138.6 ps
==========================================  ==========  ==========

The enable tree itself was not changed.
