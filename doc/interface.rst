Ilkeston-SRQ interface
======================

This page gives what is seen at the ports and registers of ``srq_top`` and
``srq_tile``. Arithmetic, formats and the round-end sequence are in
*Ilkeston-SRQ specification*. Widths are given at Q = 8 and 16 tiles.

Top ports
---------

Tile buses are packed vectors with one slice per tile. Tile t owns bits
[t x w + w - 1 : t x w] of a bus of slice width w, stands in row t mod 8, and
is in the west column for t < 8.

==================  ===  =====  ==========  ==============================================
Port                Dir  Width  Clock       Function
==================  ===  =====  ==========  ==============================================
``core_clk``        in   1                  core clock, 941 ps
``core_rst_n``      in   1      async       core reset, active low
``fabric_clk``      in   1                  fabric clock (HCLK), 4.0 ns
``fabric_rst_n``    in   1      async       fabric reset (HRESETn), active low
``iq_valid``        in   16     core        a point stands at the tile's IQ slice
``iq_qubit``        in   48     core        qubit index within the tile, 3 bits a tile
``iq_i``            in   192    core        I sample, 12-bit signed a tile
``iq_q``            in   192    core        Q sample, 12-bit signed a tile
``llr_valid``       out  16     core        an LLR stands at the tile's LLR slice
``llr_qubit``       out  48     core        qubit index of the LLR
``llr_excited``     out  64     core        excited-versus-ground LLR, 4-bit signed a tile
``llr_leakage``     out  48     core        leakage LLR, 3-bit signed a tile
``round_end``       in   1      core        round strobe (level, rising edge counts)
``ahb_hsel``        in   1      fabric      AHB-Lite slave select
``ahb_haddr``       in   16     fabric      address
``ahb_htrans``      in   2      fabric      transfer type
``ahb_hwrite``      in   1      fabric      write
``ahb_hsize``       in   3      fabric      size
``ahb_hburst``      in   3      fabric      burst type (not used)
``ahb_hprot``       in   4      fabric      protection (not used)
``ahb_hwdata``      in   32     fabric      write data
``ahb_hready``      in   1      fabric      previous transfer done
``ahb_hreadyout``   out  1      fabric      transfer done
``ahb_hresp``       out  1      fabric      0 OKAY, 1 ERROR
``ahb_hrdata``      out  32     fabric      read data
``scan_en``         in   1                  scan shift enable
``scan_in``         in   20                 scan chain inputs
``scan_out``        out  20                 scan chain outputs
==================  ===  =====  ==========  ==============================================

Scan chains 0 to 15 run through the tiles: chain 4h + c passes chain c of the
four tiles of half-column h (tiles 4h to 4h + 3), from tile 4h up to tile
4h + 3 in the south half-columns (h = 0, 2) and from tile 4h + 3 down to
tile 4h in the north ones (h = 1, 3), so that every chain ends in row 3 or
row 4. Chains 16 to
18 hold the top's own core flops and chain 19 its fabric flops. In the RTL the
scan outputs of the top's own chains are tied low and the flow stitches them.

Tile ports
----------

==========================  ===  =====  =============================================
Port                        Dir  Width  Function
==========================  ===  =====  =============================================
``core_clk``                in   1      core clock
``core_rst_n``              in   1      synchronous reset, active low
``iq_valid``                in   1      a point stands at the IQ pins
``iq_qubit``                in   3      qubit index
``iq_i``, ``iq_q``          in   12     I and Q, signed
``llr_valid``               out  1      an LLR stands at the LLR pins
``llr_qubit``               out  3      qubit index
``llr_excited``             out  4      excited-versus-ground LLR, signed
``llr_leakage``             out  3      leakage LLR, signed
``round_end``               in   1      round strobe, one cycle
``round_end_discard``       in   1      with ``round_end``: do not keep this round
``upd_valid``               in   1      update beat
``upd_qubit``               in   3      qubit index
``upd_class``               in   2      class of the beat (0, 1, 2)
``upd_last``                in   1      last beat, commits the record
``upd_data``                in   64     class record
``upd_scale``               in   6      LLR scale, read with ``upd_last``
``shot_req``                in   1      start sending the shot records
``shot_valid``              out  1      a shot record stands at ``shot_data``
``shot_data``               out  40     shot record, zero without ``shot_valid``
``scan_en``                 in   1      scan shift enable
``scan_in``, ``scan_out``   in,  4      four scan chains
                            out
==========================  ===  =====  =============================================

A point at the IQ pins in cycle c gives its LLR in cycle c + 13, with
``llr_qubit`` equal to ``iq_qubit``. ``llr_valid`` is 0 in every other cycle.
The tile never stalls, and every valid point gives exactly one LLR unless a
reset intervenes.

``llr_qubit``, ``llr_excited`` and ``llr_leakage`` are 0 in every cycle in
which ``llr_valid`` is 0, so that the decoder can OR or compare the slices
without qualifying them. The rule holds from the first rising edge of
``core_clk`` at which ``core_rst_n`` is low, at which ``llr_valid`` and the
slices clear together, and through every later reset. Before the first
reset after power-up the slices are unknown. At the top the same holds at
each tile's LLR slices once the first core reset has taken effect in the
tiles. Release 1.0 left the slices undefined without ``llr_valid``.

Register map
------------

The slave decodes a 16 KiB map at ``ahb_haddr[13:0]``. An address with
``ahb_haddr[15:14]`` not zero is unmapped.

================  =============  ======  ===================================================================================
Offset            Name           Access  Function
================  =============  ======  ===================================================================================
0x0000            ``ID``         R       [31:16] 0x5352, [15:8] tile count, [7:0] Q
0x0004            ``CTRL``       RW      [0] suspend, [6:4] decay shift
0x0008            ``CMD``        W       [0] push, [1] clear; reads 0
0x000C            ``STATUS``     R       [0] busy, [1] refresh, [2] push, [3] clear, [4] suspend
0x0010            ``OVERRUN``    RW      [15:0] overrun round ends; a write clears it
0x0014            ``REFRESHES``  R       [15:0] completed refreshes, wraps
0x0018            ``WFLOOR``     RW      [15:0] weight floor, units of 1/15 point
0x001C            ``VFLOOR``     RW      [15:0] variance floor, LSB^2
0x0020            ``REVISION``   R       [15:8] major, [7:0] minor release number, 0x0101 in release 1.1
0x1000 to 0x1BFF  parameters     RW      class k at 0x1000 + 0x400 k, qubit n at + 8 n
0x2000 to 0x37FF  statistics     R       word A of class k at 0x2000 + 0x800 k, word B at 0x2400 + 0x800 k, qubit n at + 8 n
0x3800 to 0x39FF  scales         RW      qubit n at 0x3800 + 4 n, bits [5:0]
================  =============  ======  ===================================================================================

``REVISION`` reads 0x0101 in release 1.1. Release 1.0 has no register at
0x0020, so a read there gets ERROR, which tells software the two apart. Each
bit of the number is driven by a tie cell of its own, so that a metal-only
change can give a later release its number.

Reset values: ``CTRL`` 0x31 (suspended, decay 3), ``OVERRUN`` 0,
``REFRESHES`` 0, ``WFLOOR`` 16 (about one point), ``VFLOOR`` 400. Register bits
not listed read 0 and ignore writes. A write of 7 to the decay shift stores 6.
``STATUS.busy`` is 1 while any job runs, and each other status bit is 1
while its job runs. A job counts as running from the core cycle in which it
is taken (the round end accepted, or the command written), so busy is the OR
of bits 1 to 3 in every cycle. Only one job runs at a time. ``OVERRUN`` saturates at 0xFFFF, and a write to it in the cycle of an
overrun wins. A class steadily given a share p of the points settles at
W >> 10 of about 15 x p x 2^s, so ``WFLOOR`` must stay below that for the
class to be refitted. The reset values of ``WFLOOR`` and the decay shift are
no calibration. Software chooses both for the class shares it expects.

The parameter, statistics and scale memories, the SRAMs and the scale file
have no reset. Their contents after power-up are unknown, so software clears
the statistics and loads and pushes the parameters before it clears
``CTRL.suspend``.

Transfers
---------

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are 1 (NONSEQ or SEQ). IDLE and BUSY get a zero-wait OKAY. Bursts are served
as single transfers. ``ahb_hburst`` and ``ahb_hprot`` are ignored.

Every access is 32 bits. A transfer gets the two-cycle ERROR response, with no
effect, when any of these hold:

- ``ahb_hsize`` is not 2, or ``ahb_haddr[1:0]`` is not 0;
- the address is unmapped, or outside the windows above;
- it writes ``ID``, ``REVISION``, ``STATUS``, ``REFRESHES`` or the statistics window;
- it writes ``CMD`` with both bits set, or with a bit set while a job runs
  (decided on the core side when the write arrives there);
- it writes the high half of a parameter word with no staged low half of the
  same word;
- it reaches the core side while the core is in reset, as the fabric sees it.

``ID``, ``REVISION``, low-half parameter writes, reads of the kept high half
and most ERROR responses are served on the fabric side, so they are answered
while the core is in reset as well. Every other access crosses to the core
side and holds ``ahb_hreadyout`` low until it is done. The core side decides
the busy check on ``CMD`` and returns an error flag with ``ack``.
``ahb_hrdata`` is zero outside the last cycle of a read's data phase.
``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0 in every cycle outside a data
phase of this slave.

A write that gets ERROR has no effect, except on the staging of a low half
(64-bit words below). A core-side write pending when the fabric sees a core
reset gets ERROR and may have been carried out, whole.

64-bit words
~~~~~~~~~~~~

The parameter and statistics windows hold 64-bit words, low half at offset 0
and high half at offset 4.

- A write of a low half is staged on the fabric side and gets OKAY. A later
  low-half write replaces it.
- A write of the high half of the staged word writes the whole 64-bit word in
  one SRAM write and clears the staging. A well-formed high-half write to the
  parameter window with nothing staged, or with another word staged, gets
  ERROR and clears the staging. Every other write that gets ERROR leaves the
  staging.
- A read of a low half reads the whole word, returns the low half and keeps
  the high half with its address. The kept half answers every later read of
  that high half without reading the SRAM, also after a job has changed the
  word, until a write gets OKAY or another low half is read. Any other
  high-half read reads the SRAM.

Reads and writes between a staged low half and its high half are served
normally and do not disturb the staging.

Crossing
~~~~~~~~

A core-side access is a single outstanding request on a four-phase level
handshake. The fabric side holds the address, the write flag and the data
stable and raises ``req``. The core side sees ``req`` through a two-flop
synchronizer, does the access, and raises ``ack`` with the read data held
stable. The fabric side sees ``ack`` through a two-flop synchronizer, ends
the AHB transfer and lowers ``req``, and the core side then lowers ``ack``.
A new request waits until the fabric sees ``ack`` low. A transfer completes
only when ``ack`` rises while ``req`` is high. Reset leaves both levels low.
An access to a register takes at most five wait states at the rated clocks.

Three rules keep a reset on either side from completing the wrong transfer.

- The core side carries out an access only in a cycle in which it sees
  ``req`` high. An access that waits for a job is dropped if ``req`` falls
  first.
- After its own reset, the core side takes a request only once it has seen
  ``req`` low.
- The fabric side lowers ``req`` in the cycle in which it first sees the core
  reset, and ends the pending transfer with ERROR.

Where requests meet
-------------------

====================================================  ==========================================================
Case                                                  Outcome
====================================================  ==========================================================
AHB access to a window while a job runs               waits with ``ahb_hreadyout`` low until the job ends,
                                                      so it waits for one job at most
Round end in the cycle in which the core side         the round end is accepted and the access is carried out;
takes a window access                                 the refresh's shot collection waits for the access
Push or clear command while ``STATUS.busy`` is 1      ERROR, no effect
Round end while a refresh, push or clear runs         overrun: counted, sent with discard, no accumulation
Round end while ``CTRL.suspend`` is 1                 sent with discard, not counted
Round end in the cycle in which a push or clear       the round end is accepted; the command gets ERROR.
command reaches the core side                         A command in the cycle before makes it an overrun
Round end up to S + 945 after the round end at S     the refresh still runs, so the round end is an overrun;
that started a refresh                                one at S + 946 or later is accepted
``CTRL.suspend`` write in the cycle of a round end    the round end sees the value before the write
Update commit and a point reading the record          the point in R1 in the commit cycle sees the old record
Marker while the send set is full or a send runs      the tile clears its live buffer only
``shot_req`` while the tile is sending                ignored
``CTRL``, ``WFLOOR`` or ``VFLOOR`` write during a     may apply to part of that refresh; software changes them
refresh                                               while suspended and idle
``CTRL.suspend`` set during a refresh                 the running refresh completes
Low-half staging against other accesses               as in 64-bit words above
====================================================  ==========================================================

Resets
------

===========================  ========================  ======================================
What                         ``core_rst_n``            ``fabric_rst_n``
===========================  ========================  ======================================
minimum low time             16 core cycles (15.1 ns)  4 fabric cycles (16 ns)
takes effect in              tiles after 4 core        AHB slave after 2 fabric cycles
                             cycles, top core logic
                             after 2
other side sees it after     at most 3 core and 3      at most 3 core cycles
                             fabric cycles
===========================  ========================  ======================================

The minimum lengths cover each synchronizer, the core's reset fan-out and the
other domain's synchronizer. Both resets may be asserted together, in any
order and overlap, at these lengths.

Core reset alone
~~~~~~~~~~~~~~~~

- The tiles' pipelines, shot buffers, the spine, the sequencer and the core
  registers return to their reset values, and a running job is abandoned. A
  push cut short can leave a tile with some records new and some old. A
  refresh cut short can leave part of the master copy refitted.
- A point at the IQ ports in cycle c gives its LLR in cycle c + 13 only if
  the tile's reset is inactive in every cycle from c to c + 12. Otherwise no
  LLR comes out for it.
- The parameter file, the scale file and the SRAMs keep their contents.
- A core-side AHB transfer that is pending when the fabric sees the core
  reset completes with ERROR, never OKAY, even when an acknowledge arrives in
  the same cycle. A core-side access that starts while the fabric sees the
  core in reset gets ERROR. The fabric's view of the core reset is taken from
  the flop that clears ``ack``.
- The fabric side keeps its staging and its kept high half.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

- The AHB slave, its staging, its kept half and its side of the handshake
  return to their reset values. ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0
  while it is in reset.
- A master must not start a transfer before the fourth rising edge of
  ``fabric_clk`` after ``fabric_rst_n`` rises. A transfer whose address phase
  ends on that edge or later is served. One whose address phase ends on the
  first or second edge is ignored (OKAY, no effect, read data 0), and one
  that ends on the third edge is either ignored or served, depending on the
  synchronizer.
- A write whose request had reached the core side when the fabric reset came
  is carried out completely or not at all.
- The tiles, the rounds and the sequencer run on undisturbed.

After core reset
~~~~~~~~~~~~~~~~

The tiles take points again from the fourth cycle after ``core_rst_n`` rises
at the port. The top takes round ends again from the third cycle after
``core_rst_n`` rises at the port. A strobe that rises earlier is not a round
end. A core-side access that starts within 3 core and 3 fabric cycles
after that rise gets ERROR or is carried out completely with OKAY. A later
one is carried out.
