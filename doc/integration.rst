Ilkeston-SRQ integration notes
==============================

``srq_top`` is the block that the chip places. It holds sixteen copies of the
hardened tile ``srq_tile`` in two columns of eight around a central spine,
nine SRAM macros, the refit engine and an AHB-Lite slave. It is built on ASAP7
for 1.0625 GHz (941 ps) at the SS corner (0.63 V, 100 C). The IQ inputs and
LLR outputs of each tile leave the block on the die edge beside that tile,
west for tiles 0 to 7 and east for tiles 8 to 15, and all other ports are on
the south edge. The tile's views are handed off with the top's, because the
top's views and timing rest on them.

Both levels are signed off in one ``make signoff`` run of commit 5ebb5fd,
release 1.0: tile_route_9 and top_route_8 (``SIGNOFF PASS`` at both levels;
flat timing, scan shift, clock trees, four-state and hand-off checks pass on
the same run). The tile is also signed off in runs tile_route_6 to
tile_route_8, with the same figures. Each figure below names the run that it comes from. Outlines and pin
positions come from the flow scripts, which find their objects by query. A
figure that no run has recorded yet is given by the final run record. Figures
that rest on the SRAM macros are estimates (see SRAM views).

Outlines
--------

Both levels have their origin at the lower-left corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``srq_tile``
     - ``srq_top``
   * - die
     - 94.5 x 94.5 um
     - 253.8 x 818.64 um
   * - core
     - (1.08, 1.08) to (93.42, 93.42) um
     - (0, 0.27) to (253.8, 818.37) um
   * - die area (goal)
     - 8,930 um2 (at most 8,931)
     - 207,771 um2 (at most 207,800)
   * - signal routing
     - M2 to M6
     - M2 to M7
   * - clock routing
     - M4 to M6
     - M4 to M7, tree on M5 and M6
   * - supply pins
     - VDD and VSS straps on M6
     - VDD and VSS straps on M9
   * - obstructed in the LEF
     - M1 to M6, whole
     - M1 to M9, whole, except the M7 bands
   * - run
     - tile_route_3
     - top_route_3

The tile's core is fixed at 92.34 um (``SRQ_CORE_SIDE`` in
``flow/srq_tile/config.mk``), so that its outline stays the one that the top
is floorplanned against. The top's core stands one row (0.27 um) in from the
south and north edges, so that no rail lies on the die edge.

Tiles in the top
~~~~~~~~~~~~~~~~

``flow/srq_top/floorplan.tcl`` derives the top's die from the tile's LEF and
the floorplan settings of ``flow/srq_top/config.mk``. Tile rows stand every
101.52 um. That is the tile height plus the 6 um channel, rounded up to
2.16 um, the least common multiple of the 0.27 um row and the 0.048 um M4
pitch, so that the tiles' M4 pins fall on the top's tracks. The channels
between tiles are therefore 7.02 um wide against the limit of 12 um
(top_place_1). A 5.022 um strip between each tile column and the die edge is
kept free of logic by a soft blockage and holds the IQ and LLR port buffers.
The spine fills the 54.756 um between the columns (x = 99.522 to 154.278 um).

====  ========  ===============================  ===============================
Row   y (um)    West column, R0, x = 5.022 um    East column, MY, x = 154.278 um
====  ========  ===============================  ===============================
0     6.48      tile 0                           tile 8
1     108.00    tile 1                           tile 9
2     209.52    tile 2                           tile 10
3     311.04    tile 3                           tile 11
4     412.56    tile 4                           tile 12
5     514.08    tile 5                           tile 13
6     615.60    tile 6                           tile 14
7     717.12    tile 7                           tile 15
====  ========  ===============================  ===============================

Tile t is the instance ``g_column[t / 8].g_row[t mod 8].tile`` and serves
slice t of every IQ and LLR bus. The floorplan finds each tile's index from
the port on its ``iq_valid`` pin. East tiles are mirrored (MY), so that the IQ
and LLR pins of each tile face the die edge and its other pins face the
spine. Tiles are fixed, each with a 1 um halo.

SRAMs
~~~~~

The SRAMs stand in one column on the west side of the spine, behind a 6 um
channel in front of the west tiles' pins, with a 30 um logic column east of
them. Each SRAM is mirrored (MY) to turn its pins, which are all on one
edge of the master (M4), toward the logic column. The floorplan takes them in
name order from the south and centres them 50 um apart about the die's
mid-height (409.32 um). Each lower edge is rounded down to the 2.16 um grid.
Each SRAM has a 2 um halo.

==============================  ====================  ==============  ===================
Instance                        Macro                 Size (um)       Lower left (um)
==============================  ====================  ==============  ===================
``g_param_sram[0].sram.macro``  fakeram7_128x64       16.72 x 21.6    105.516, 196.56
``g_param_sram[1].sram.macro``  fakeram7_128x64       16.72 x 21.6    105.516, 248.40
``g_param_sram[2].sram.macro``  fakeram7_128x64       16.72 x 21.6    105.516, 298.08
``g_stats_sram[0].sram.macro``  fakeregfile_128x64    8.36 x 33.6     113.832, 341.28
``g_stats_sram[1].sram.macro``  fakeregfile_128x64    8.36 x 33.6     113.832, 390.96
``g_stats_sram[2].sram.macro``  fakeregfile_128x64    8.36 x 33.6     113.832, 440.64
``g_stats_sram[3].sram.macro``  fakeregfile_128x64    8.36 x 33.6     113.832, 492.48
``g_stats_sram[4].sram.macro``  fakeregfile_128x64    8.36 x 33.6     113.832, 542.16
``g_stats_sram[5].sram.macro``  fakeregfile_128x64    8.36 x 33.6     113.832, 591.84
==============================  ====================  ==============  ===================

The sequencer, E-step and M-step are placed in the logic column beside the
SRAMs, a spine stage beside each tile row, and the AHB slave at the south end
next to its pins.

Pins
----

The pin plan below is that of ``flow/srq_tile/pins.tcl`` and
``flow/srq_top/floorplan.tcl``, with which tile_route_5 and top_route_4 were
built. The final LEFs give the placed positions.

``srq_tile``
~~~~~~~~~~~~

The signal pins are on M4 at the die edge. The M4 tracks are at
y = 0.012 + 0.048 n um. Each bus runs north from bit 0, one pin on every
second track (0.096 um) on the west edge and on every tenth (0.48 um) on the
east edge, and the buses of a group follow one another in the order of the
tables. The IQ group ends on the last track below the tile's mid-height and
the LLR group starts two tracks above it.

West edge (x = 0):

=================  ====  ================  ================
Bus                Bits  Bit 0, y (um)     Last bit, y (um)
=================  ====  ================  ================
``iq_i``           12    44.652            45.708
``iq_q``           12    45.804            46.860
``iq_qubit``       3     46.956            47.148
``iq_valid``       1     47.244
``llr_leakage``    3     47.340            47.532
``llr_excited``    4     47.628            47.916
``llr_qubit``      3     48.012            48.204
``llr_valid``      1     48.300
=================  ====  ================  ================

East edge (x = 94.5 um):

=====================  ====  ================  ================
Bus                    Bits  Bit 0, y (um)     Last bit, y (um)
=====================  ====  ================  ================
``scan_en``            1     1.116
``scan_in``            4     1.596             3.036
``core_clk``           1     26.316
``upd_data``           64    26.796            57.036
``upd_scale``          6     57.516            59.916
``upd_last``           1     60.396
``upd_class``          2     60.876            61.356
``upd_qubit``          3     61.836            62.796
``upd_valid``          1     63.276
``core_rst_n``         1     63.756
``round_end``          1     64.236
``round_end_discard``  1     64.716
``shot_req``           1     65.196
``shot_valid``         1     65.676
``shot_data``          40    66.156            84.876
``scan_out``           4     91.980            93.420
=====================  ====  ================  ================

``core_clk`` keeps the position that it had in the earlier tiles, so that
the tile's clock tree and insertion delay stay those that the top is balanced
to. ``scan_en`` and ``scan_in`` start at the first track inside the core and
``scan_out`` ends on the last, so that each tile's ``scan_out`` meets the
``scan_in`` of the row above across the channel.

``srq_top``
~~~~~~~~~~~

The IQ and LLR ports are on M4 (0.24 x 0.024 um) on the west edge (x = 0)
for tiles 0 to 7 and the east edge (x = 253.8 um) for tiles 8 to 15. Each
port stands straight across from the tile pin that it feeds, so bit b of
tile t's slice is at the tile-local y of that pin in the west-edge table
plus the y of the tile's row. For example, ``iq_i[12 t + b]`` is at
y = 6.48 + 101.52 (t mod 8) + 44.652 + 0.096 b um. The 39 ports of a tile
take 3.648 um of its row, and the buses on both edges run north in bit order.

All other signal ports are on M5 (0.024 x 0.24 um) on the south edge, spread
evenly over the width of the spine at 0.380 um, 143 in all, in the order
below from west to east. The x values are the positions that the floorplan
asks for. No port is on the north edge.

===================  ====  ===================  ====================
Port                 Bits  Bit 0, x (um)        Last bit, x (um)
===================  ====  ===================  ====================
``scan_in``          20    99.90                107.13
``ahb_haddr``        16    107.51               113.21
``ahb_htrans``       2     113.59               113.97
``ahb_hsize``        3     114.35               115.11
``ahb_hburst``       3     115.49               116.25
``ahb_hprot``        4     116.63               117.77
``ahb_hwrite``       1     118.15
``ahb_hsel``         1     118.53
``ahb_hready``       1     118.92
``ahb_hwdata``       32    119.30               131.08
``fabric_clk``       1     131.46
``fabric_rst_n``     1     131.84
``core_clk``         1     132.22
``core_rst_n``       1     132.60
``round_end``        1     132.98
``scan_en``          1     133.36
``ahb_hreadyout``    1     133.74
``ahb_hresp``        1     134.12
``ahb_hrdata``       32    134.51               146.29
``scan_out``         20    146.67               153.90
===================  ====  ===================  ====================

M7 bands and upper layers
-------------------------

The chip reserves a third of the M7 tracks over the block for the decoder's
syndrome bus, as bands of 8 tracks in every 24 across the die. With the M7
tracks at x = 0.016 + 0.064 m um, band n holds tracks 24 n to 24 n + 7 and
covers x = 1.536 n - 0.016 to 1.536 n + 0.496 um over the full height of the
die, clipped to the die at both ends. There are 166 bands, and they take
33.4% of M7 (top_place_1). The bands are M7 routing blockages in the top's
database, and the top's LEF obstructs M7 everywhere except the bands. The
chip can route the syndrome bus north and south over the block in them.

The block uses the spans between the bands for its M7 signals and for a
VDD and VSS strap pair every 12.288 um (eight band periods). The straps are
0.544 um wide, each centred in a span, VDD at x = 1.008 + 12.288 k um and
VSS at x = 2.544 + 12.288 k um. M8 and M9 carry the block's supply mesh and
no signals, and the LEF obstructs them whole. The block therefore leaves
nothing free on M7 to M9 apart from the bands. The tile leaves M7 and above
free, and the top's M7 straps reach its M6 straps there.

Power
-----

The tile's supply pins are its horizontal M6 straps, 0.288 um wide across
the core (x = 1.08 to 93.42 um), VSS at y = 1.593 + 5.4 k um (18 straps) and
VDD at y = 1.977 + 5.4 k um (17 straps), as tile_route_3's LEF gives them.
The top's supply pins are its vertical M9 straps, 1.6 um wide over the full
height, VDD centred at x = 2.0 + 10.8 k um and VSS at x = 5.2 + 10.8 k um.
Its M8 straps have the same width and pitch, horizontal from y = 2.0 um. The
top's M7 straps join the tiles' M6 straps. Each SRAM has M5 straps across its
M4 supply pins, which the top's M6 straps cross.

The static IR drop of 3% per rail is shared as 2.5% at the top and 0.5% in
the tile, because the drops of the two levels add. The analysis counts
3 mW for each SRAM macro.

=============  =========================  ==================  ============
Level          Limit per rail             Worst drop          Run
=============  =========================  ==================  ============
``srq_tile``   0.5%                       0.40%               tile_route_6
``srq_top``    2.5%                       2.32%               top_route_8
=============  =========================  ==================  ============

The top's power is 407.76 mW at TT on the workload, with each tile counted
at the 20.12 mW of its own run (top_route_8, as top_route_7). Run top_route_6 read 85.01 mW
and 2.21% of drop, with the tiles' power left out, since its top sign-off
started before the tile's had written its report; those two figures are
not used here.

Feed points
~~~~~~~~~~~

The drop figures assume the feed points of ``signoff/srq_top.toml`` and
``signoff/srq_tile.toml``. At the top they stand for the chip's bumps until
its bump map is known, and the IR analysis must be run again with that map.

- Top, on M9: one bump every 43.2 um across the die on each rail, on every
  fourth M9 strap of that rail, VDD at x = 2.0 + 43.2 k um and VSS at
  x = 26.8 + 43.2 k um (k = 0 to 5). Bumps are 50 um apart up the die, at
  y = 25 + 50 j um (j = 0 to 15). Each bump is taken as a 16 um pad over its
  strap, given as four points at y - 6, y - 2, y + 2 and y + 6 um. That makes
  96 bumps and 384 points on each rail.
- Tile, on M6 in tile coordinates: where the top's M7 straps cross the
  tile's M6 straps, VDD at x = 4.0 + 12.288 k um (k = 0 to 7) and VSS at
  x = 10.144 + 12.288 k um (k = 0 to 6), on each strap of the rail up to
  y = 88.4 um. The tile's place in the top moves these points along the
  straps by less than one pitch.

Clocks and resets
-----------------

Both clock ports are on the south edge, and the top's clock tree grows north
from there. The clocks are asynchronous to each other and meet only in the
AHB crossing, where the request and acknowledge of a four-phase handshake
and each domain's view of the other's reset pass through two-flop
synchronizers.

==============  ======  ======  ======================  ================  ================
Clock           Func    Shift   Uncertainty, setup      Mean arrival, SS  Mean arrival, FF
                                and hold
==============  ======  ======  ======================  ================  ================
``core_clk``    941 ps  5.0 ns  28 ps and 8 ps          775.9 ps          453.1 ps
``fabric_clk``  4.0 ns  5.0 ns  28 ps and 8 ps          239.5 ps          138.6 ps
==============  ======  ======  ======================  ================  ================

The mean arrival is the clock's mean latency at the registers, from the port,
read on top_route_3's database with sign-off's extraction (top_correlation_1).
The port budgets count from it. The block is timed with 5% derates on cells
and nets early and late, and 10% on the SRAMs. Hold is met at SS and FF at
both levels.

The constraints give both clocks a 50% duty cycle. No run has reported a
minimum high or low time for either clock, and it is given by the final run
record.

Both resets are active low and asynchronous at the ports, and each enters a
two-flop synchronizer in its own domain (the fabric reset has one in each
domain). Inside, resets are synchronous. The minimum lengths below come from
*Ilkeston-SRQ interface* (Resets) and cover each synchronizer, the core's
reset fan-out and the other domain's synchronizer. The resets may be asserted
together, in any order and overlap, at these lengths.

=================  ==================================  ==========================================
Port               Minimum pulse                       Takes effect
=================  ==================================  ==========================================
``core_rst_n``     low for 16 core cycles (15.1 ns)    in the tiles after 4 core cycles, in the
                                                       top's core logic after 2
``fabric_rst_n``   low for 4 fabric cycles (16 ns)     in the AHB slave after 2 fabric cycles
``round_end``      high for 1 core cycle, after at     at its rising edge, so a strobe held high
                   least 1 core cycle low              counts once
=================  ==================================  ==========================================

The tiles take points again from the fourth core cycle after ``core_rst_n``
rises at the port. A master must not start an AHB transfer before the fourth
rising edge of ``fabric_clk`` after ``fabric_rst_n`` rises.

Scan
----

All flops are scan flops, and the clock gates take ``scan_en`` as their test
enable to let gated registers shift. In shift mode (``scan_en`` = 1) both
clocks run at 5.0 ns (200 MHz). There are 20 chains, all with their ports on
the south edge, and no chain mixes clock domains or ends on the first stage
of a synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 10 22 44 14 10

   * - Chains
     - Ports
     - Order
     - Length (flops)
     - Clock
   * - 0 to 15
     - ``scan_in[4h+c]``, ``scan_out[4h+c]``
     - chain c of tiles 4h to 4h + 3 (half-column h), from tile 4h up to
       4h + 3 for h = 0 and 2, from tile 4h + 3 down to 4h for h = 1 and 3
     - 4,648 or 4,652
     - ``core_clk``
   * - 16 to 18
     - ``scan_in[16:18]``, ``scan_out[16:18]``
     - the top's own core flops, cut into three bands of equal count from
       south to north
     - final run record
     - ``core_clk``
   * - 19
     - ``scan_in[19]``, ``scan_out[19]``
     - the top's fabric flops
     - final run record
     - ``fabric_clk``

Half-columns 0 and 1 are the south and north halves of the west column, and
2 and 3 those of the east column. Inside the tile, the four chains are
horizontal bands of equal count, chain 0 the southmost, each walked in rows
from the east edge. The lengths of chains 0 to 15 come from ``make
scan-shift-top`` on the final netlists (*Design review*, DR-14), and all 20
chains hold 81,611 scan flops (top_route_1). ``make scan-shift-top`` passes
all 20 chains on top_route_3.

``scan_en`` is timed as one transition of the shift clock. The tester
changes it once per transition, no earlier than the core clock's mean
arrival and no later than half of the 5 ns shift period after the fabric
clock's mean arrival. Sign-off holds ``scan_en`` at 0 in the functional mode
and at 1 in shift. Its equivalence check compares the top with ``scan_en``
at 0 and leaves out ``scan_out[16]`` to ``scan_out[19]``, because the flow
stitches chains 16 to 19 into the top after synthesis.

Port budgets
------------

Budgets count from the mean clock arrival at the registers. In the SDC the
reference is the register nearest that mean. All minimum input and output
delays are 0, so the block meets hold at its ports with no credit from outside.
In the block's constraints, a BUFx4_ASAP7_75t_R drives each input and 10 fF
loads each output. The timing views are written without the driver.

.. list-table:: ``srq_top``
   :header-rows: 1
   :widths: 34 18 10 19 19

   * - Ports
     - Clock
     - Mode
     - Input delay
     - Output delay
   * - ``iq_*``
     - ``core_clk``
     - func
     - 350 ps
     -
   * - ``llr_*``
     - ``core_clk``
     - func
     -
     - 470 ps
   * - ``round_end``
     - ``core_clk``
     - func
     - 470 ps
     -
   * - ``ahb_*``
     - ``fabric_clk``
     - func
     - 2.0 ns
     - 2.0 ns
   * - ``scan_in[0:18]``, ``scan_out[0:18]``
     - ``core_clk``
     - func
     - 94.1 ps
     - 18.8 ps
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``fabric_clk``
     - func
     - 400 ps
     - 80 ps
   * - ``scan_en``
     - both
     - func
     - 470.5 ps (core), 2.0 ns (fabric)
     -
   * - ``core_rst_n``, ``fabric_rst_n``
     - its clock
     - func
     - 0, with a maximum delay to the synchronizer
     -
   * - all ports
     - both, at 5.0 ns
     - shift
     - 2.5 ns
     - 2.5 ns

In the functional mode the scan inputs get a tenth of their chain's period
outside and the scan outputs a fiftieth, since nothing reads them there and
the chain of a north tile runs about 800 um to its pin on the south edge. A
reset port is bounded at one core period (941 ps) plus the mean clock arrival
from the port to the first stage of its synchronizer, with no hold check.

.. list-table:: ``srq_tile``
   :header-rows: 1
   :widths: 46 10 22 22

   * - Ports
     - Mode
     - Input delay
     - Output delay
   * - ``iq_*``
     - func
     - 390 ps
     -
   * - ``llr_*``
     - func
     -
     - 510 ps
   * - ``upd_*``, ``round_end``, ``round_end_discard``, ``shot_req``,
       ``core_rst_n``, ``scan_en``, ``scan_in``
     - func
     - 470.5 ps
     -
   * - ``shot_valid``, ``shot_data``, ``scan_out``
     - func
     -
     - 470.5 ps
   * - all ports
     - shift
     - 2.5 ns
     - 2.5 ns

The top's budgets are the block's requirements, set by its neighbours (the
matched-filter bank abuts the IQ ports and the decoder is one block away).
The tile's budgets are derived from them in *Ilkeston-SRQ specification*
(Timing budgets). In short, an IQ input has 941 - 350 - 28 = 563 ps at the
top, of which the strip buffer and about 10 um of wire take about 40 ps, so
the tile gets an input delay of 390 ps. An LLR output gets 510 ps, the top's
470 ps plus its strip buffer and wire. The pins toward the spine are
registered on both sides at the spine stage and get half the period each way.

SRAM views
----------

The nine SRAMs are the kit's ``fakeram7_128x64`` (the three single-port
parameter memories) and ``fakeregfile_128x64`` (the six statistics memories,
one read and one write port). The kit gives each only a typical Liberty view,
which the flow and sign-off read at all three corners. The constraints
therefore derate the SRAMs' cell delays by 10% early and late (0.90 and
1.10), where other cells take 5%. The macros have no layout either. The
top's GDS leaves them empty, DRC and LVS take them as their LEF pins, and
sign-off simulates them with the project's own models. Their power is the
assumed figure given under Power.

Timing, power and IR figures that rest on the SRAMs are therefore
estimates. This includes the top's setup and hold at the SRAM pins, its power
and its drop.

Hand-off views
--------------

The hand-off target is ``make handoff``. It takes the final files of the last
build of each level (the Vt-recovered tile and the top after its ECO stage),
copies them into ``build/handoff/srq_tile/`` and ``build/handoff/srq_top/``,
writes one SDC for each mode and checks each folder with
``scripts/check_handoff.py``. With ``LEVEL`` standing for ``srq_tile`` or
``srq_top``, a folder holds:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout. The top's has the tile's layout merged in and the SRAMs empty.
       The vias that each level's own DEF defines are cells named
       ``LEVEL_VIA_...``, so that a GDS merged beside them with vias of the
       same generated names keeps its own shapes (``runs/top_lvs_1.rst``).
   * - ``LEVEL.lef``
     - abstract. The tile's obstructs M1 to M6 whole. The top's obstructs
       M1 to M9 whole except the M7 bands, which the check holds open.
   * - ``LEVEL_WC.lib``, ``LEVEL_TC.lib``, ``LEVEL_BC.lib``
     - timing views at SS, TT and FF, in the functional mode
   * - ``LEVEL.v``
     - final netlist
   * - ``LEVEL.spef``
     - parasitics of the final netlist, extracted with the kit's single RC
       rule set, which serves every corner
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode

The tile's timing views are written by ``flow/lib/write_views.tcl`` from its
final database and SPEF, one corner a session, with ``scan_en`` free. Each
input has derated setup and hold checks looked up by clock and data slew,
with margins of 2.0 ps (setup) and 2.5 ps (hold) for splitting each pin's
net between the levels. Each output has a latest and an earliest
clock-to-output arc looked up by clock slew and load, not derated, with a
margin of 6.0 ps. An output's pin capacitance is 0, because its arcs carry
the tile's port wire. The default maximum transition is 320 ps. Views from
this writer read at most 1.37 ps better than flat timing at the tile pins of
top_route_3.

The top's timing views are written by the same script
(``flow/srq_top/views.tcl`` sources it) with the arcs of both clocks, each
clock's read from its own launches into its own captures. The AHB
crossing, the fabric reset into the core side and ``scan_en`` across the
two clocks' budgets have no arc in a view. The arc of ``fabric_rst_n`` into
the core side's reset synchronizer is left out and named in the writer's
log. Flat timing holds the top's views to the flat design at every port arc,
at SS, TT and FF, on four points of the views' grid (clock slew 20 and
40 ps, data slew 20 and 80 ps, loads 2.88 and 11.52 fF), and fails when a
view reads an arc more than 1.0 ps better than flat timing
(``scripts/view_arcs.py``).

The SDC of each mode stands alone, with every budget written as a number.
It is written by ``write_sdc`` from the final database with the SPEF read
first, so that the port budgets are referred to the routed clock arrivals,
as in sign-off. The port drivers and loads stay in. ``scan_en`` is held at 0
in func and left free in shift, so that its transition and the hold
exceptions for it are written out, as flat timing reads that mode. Sign-off
writes its own netlist and extraction for its checks, and the files above
are the flow's. Run handoff_1 built the folders from top_route_4's results, and flat timing on the delivered files read the same figures as on the project's constraints.

Release 1.1
-----------

Release 1.1 is built again from its RTL at both levels, so chip integration
takes every hand-off file of both levels again. The changes at the ports and
registers are these:

- ``llr_qubit``, ``llr_excited`` and ``llr_leakage`` are 0 in every cycle
  in which ``llr_valid`` is 0, from the first core clock edge of the first
  core reset onward, so that the decoder can OR or compare LLR slices
  without qualifying them.
- ``REVISION`` at 0x0020 reads 0x0101 ([15:8] major, [7:0] minor) with
  OKAY, from the fabric side, also while the core is in reset. A write gets
  ERROR. Release 1.0 answers ERROR at 0x0020, which tells the two apart.
  Each bit of the number comes from a tie cell of its own
  (``ahb_slave.g_revision[N].tie.g_high.tie_high`` or ``...g_low.tie_low``
  in the top's netlist), so that a metal-only change can give a later
  release its number by moving the net of a bit to a tie cell of the other
  value.
- A window access that waits for a job is answered when that job ends, also
  when a round end is accepted in the same cycle, and ``STATUS.busy`` is the
  OR of the job bits in every cycle.

The ports, their budgets and the clocks are those of release 1.0.

Open items
----------

Release 1.1 is signed off at both levels, in tile_route_12 and
top_route_12 (built at b0f6789), and ``signoff/pending`` is empty. Setup at
SS is met by 5.7 ps (``update_seq.mstep.moment_pair[1][1]`` to
``moment_full10[42]``) and hold at FF by 8.3 ps only, at the write address
of an SRAM (``update_seq.clear_address[2]`` to
``g_stats_sram[0].sram.macro/waddr_in[2]``), whose timing view is typical
only; sign-off and flat timing read the same figures, and a chip-level
change of the top's clock or of the tiles' views should recheck those
paths. Clock slew (54.1 ps at TT), the port-register skew (33.5 ps at SS),
routing, DRC, LVS, the equivalence check, the RTL comparison, slew, IR drop
(VDD 2.32%) and the crossing check pass in top_route_12. The top's views
read no port arc better than flat timing at SS, TT and FF, and ``scan_en``
meets setup and hold at every SE pin of both levels in shift. The top's Vt
recovery was undone by its guard in that run. Release 1.0's figures are in
``runs/release_1.0.rst``.

These also bear on integration and are not closed by a run yet:

- The top's feed points stand for bumps until the chip's bump map is known.
- The SRAM figures are estimates from typical-only views.

The lengths of the top's scan chains, the clocks' pulse-width slack and the
mean clock arrivals at the port registers of the signed-off top of release
1.1 are given in ``runs/top_route_12.rst``.
