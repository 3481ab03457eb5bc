srq_top ECO 2: hold and slew repaired on the routed top
========================================================

The ECO stage of commit 0e93a81 and the attempts before it, run by hand on a
copy of top_route_3's routed database (``base/6_final.odb`` and its SPEF),
in folders of their own, on CPUs 0 to 11. The tile's views are those of
tile_route_3, written by the old view writer, and the flow's hold margins
were still in the SDC that the ECO reads (25 ps more at the spine's shot
registers and 10 ps more at the tile clock pins). These are probes of the
stage, not a ``make signoff`` run.

The repair
----------

Read with the SPEF first (``top_correlation_1``), the database started at
-20.2 ps of setup and -26.6 ps of hold (margins in).

=============================================  ==============================
Step                                           Result
=============================================  ==============================
threshold-voltage swaps for setup              66 cells, 2 put back for hold; setup +10.62 ps
slew repair (20% margin)                        16 violations, 11 buffers, 3 cells resized
hold repair (``repair_timing -hold``, 5 ps)    266 endpoints, 285 hold buffers; RSZ-0064 on 4
delay cells at the endpoints left               HB3 at ``g_column[0].g_row[7].tile/iq_valid`` (hold -26.6 to +15.6 ps, setup 145.6 to 39.4 ps), HB1 at the IQ valid pins of rows 6 and 7 of the east column and row 6 of the west
after placement, global-route estimate          setup +0.85 ps, hold +5.04 ps
=============================================  ==============================

``repair_timing`` left the four IQ valid pins because a hold buffer there
cost more setup than the pin had: the delay cell loop tries HB1 to HB4 at the
pin and keeps the smallest that brings hold to 5 ps with 10 ps of setup.

The route
---------

Routed incrementally, with the wires of the 298 changed nets destroyed, the
router stopped with DRT-1231 three times, each on the SE pin of a flop in
``core_regs.g_scale`` that was not on a changed net (``g_scale[91].scale[0]``
twice, then ``g_scale[25].scale[2]``), after it had ripped up the wires
beside the new ones. Taking out that cell's nets and routing again (a
session a try) ran 40 minutes before the next stop, at about 30 GB. An
earlier try that also took out the scan-enable leaves of every touched flop
(259 nets of about 30 pins) ran out of memory. Routing every signal net
again along the database's global routes, as the stage now does, finished
in 40.8 minutes on twelve threads with no violation (peak 33.5 GB).

First sign-off reading
----------------------

``signoff run`` with ``--only slack,electrical,clocks`` on that first
result (a scratch copy of ``signoff/srq_top.toml`` pointing at it):

=============================================  ==============  ==============
Figure                                         top_route_3     ECO, first run
=============================================  ==============  ==============
hold at SS / TT / FF, func and shift            -15.9 / -8.6 / -17.2 ps  met at every corner and mode
setup at SS, func                               +10.6 ps        -45.8 ps (3 endpoints)
output setup at SS, func                        +39.8 ps        -0.5 ps (``scan_out[14]``)
slew over 320 ps                                1 pin           15 pins (worst 460.5 ps)
clocks (port skew, clock-pin slew)              pass            pass, 16 of 16
=============================================  ==============  ==============

Both new misses came from the ECO session itself. It had not set the
flow's list of barred cells, so the slew repair used HB1 delay cells as
wire repeaters (147.5 ps through one on the path into
``g_stats_sram[5]/raddr_in[3]``, 453 ps slews at their outputs); and the
route along the global routes moves every path a little after the last
setup repair. The stage now sets the list and repeats the threshold-voltage
swaps on the new route's own extraction.

Second run
----------

The stage with both fixes ran again on a fresh copy: its repairs matched
the first run's (12 buffers for slew, 285 hold buffers, the same four delay
cells), and its route of every signal net finished with no violation after
about 50 minutes on eleven threads. The session then stopped on a fault of
the script before writing its database (``read_liberty.tcl`` needs
``util.tcl``, which it had not sourced), and there was no time to run it
again.

The part after the route was then run alone on the first run's routed
database. Read with the parasitics that ``extract_parasitics`` leaves in the
session, it found hold -91.6 ps on scan inputs with no wire delay, which
sign-off does not see: the extraction reaches timing only through a SPEF.
Written out and read back per corner, it read the same worst setup as
sign-off (-45.80 ps into ``g_stats_sram[5]/raddr_in[3]``), and its swaps
(61 cells, one put back for hold) took setup to +10.7 ps with hold at
+3.3 ps (the flow's hold margins in). Sign-off has not read that result, and
the 15 slews over the limit stay in it.

Not run: the whole stage, as committed, from start to end; sign-off on its
result; flat timing, scan shift and the clock-tree check on any ECO result.
