Design review
=============

The plan was reviewed three times before the RTL was written, each time by
reviewers who saw only the statement of work and the plan of the day. Each
row below is a fault that a reviewer showed with a failing case, the fix that
the plan or the specification took, and the test or run that covers it. Rows
DR-1 to DR-14 come from the review of the architecture plan, DR-15 to DR-19
from a second review of it, DR-20 to DR-32 from the review of this
specification, and DR-33 onward from the review of the change that made the
M-step take a record every second cycle. ECO-1 to ECO-6 come from the review
of the release 1.1 plan, which was read against the statement of work and
the released design. Release 1.1 is now built as a new layout of both
levels, so ECO-2 to ECO-5 bear only on the ECO stage, which runs at commit
58e5205 and is not part of the build. SC-1 to SC-6 come from the review of
the release 1.1 change that joins the north half-columns' tile chains from
row 7 down to row 4, read against the statement of work and the changed
plan. That review found no problem with chain lengths, clock domains,
synchronizers, port sides or setup in shift. Test names are bench runs (``tile:NAME`` is
``+test=NAME`` of the tile testbench, ``top:NAME`` of the top testbench,
``model`` is ``model/test_model.py``).

Faults and fixes
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The round cut was taken when the marker left R13, but the live buffer is
       written at R10, so up to three points of the next round were copied as
       final points. A strobe in a cycle without a point was never clocked
       through gated stages.
     - high
     - The copy is made in the cycle the marker stands at R10, merged with that
       cycle's write. Markers ride in ungated flops.
     - tile:rounds, tile:random1, top:rounds
   * - DR-2
     - A round end 100 cycles into a push drove the parameter SRAMs and update
       buses from two jobs, and tiles committed mixed records.
     - high
     - One job per resource. A refresh behind a push lands within 1,000 cycles,
       and a push or clear asked for during a job gets ERROR.
     - top:overlap
   * - DR-3
     - Idle tiles drove random shot data into the spine's OR chain after reset.
     - medium
     - A tile drives ``shot_data`` to zero without ``shot_valid``, and each
       spine stage ORs in only valid records.
     - tile:sends, top:rounds, ``make fourstate`` (in CI)
   * - DR-4
     - Requests Q cycles apart made near and far tiles' records collide in the
       shot chain.
     - medium
     - Equal request-to-record depth for every tile, the near rows padded on
       the one-bit request path.
     - top:rounds
   * - DR-5
     - A top parameter Q of 9 against a tile hardened at 8 aliased qubit 8 onto
       qubit 0.
     - medium
     - One constant in ``srq_pkg``, elaboration checks in ``srq_tile``.
     - every elaboration (CI)
   * - DR-6
     - A core reset alone completed a pending AHB transfer OKAY for a write
       that never happened.
     - high
     - A four-phase level handshake that reset leaves idle, the fabric's copy
       of the core reset taken from the flop that clears ``ack``, reset
       winning over a same-cycle acknowledge.
     - top:reset_core, top:reset_fabric, top:reset_both
   * - DR-7
     - A second strobe during collection overwrote records that had not been
       sent.
     - high
     - Send-full bit, and a round end taken from the strobe's rising edge.
     - tile:rounds, top:overrun
   * - DR-8
     - The rule that sets Q moved it to 9 for a tile 2.3% over its estimate.
     - medium
     - Q is set from the tile's own count. The first synthesis is recorded
       below.
     - first synthesis (below)
   * - DR-9
     - Points clipped at full scale gave a variance 427 times smaller than the
       other axis, so the 10-bit inverse term wrapped.
     - medium
     - A variance floor before the inversion, and the previous record kept
       when a field would not fit.
     - model, top:refit
   * - DR-10
     - Resets behind clock gates did not act with no traffic during reset.
     - medium
     - Registers with a reset are ungated, or their gate's enable includes the
       reset.
     - tile:reset, ``make fourstate`` (in CI)
   * - DR-11
     - An M7 reservation on one track in three left no room for power straps
       and inverted the LEF.
     - high
     - Bands of 8 tracks in 24, blocked in the database, and a LEF that
       obstructs all of M7 except the bands.
     - top floorplan check
   * - DR-12
     - Nine SRAMs stacked in 266 um of spine put 7.5 mW in one bump cell.
     - high
     - SRAMs spread one per 50 um, bumps given at their width, IR split 0.5%
       tile and 2.5% top.
     - ``signoff`` ir at both levels: the tile 0.40% VDD and 0.41% VSS
       (tile_route_3), the top 3.64% VDD and 3.06% VSS, over its 2.5%
       (top_route_1)
   * - DR-13
     - A 70 um tile could not hold 27,000 cells at 58%.
     - medium
     - The tile is sized from the first synthesized scan netlist.
     - tile floorplan check
   * - DR-14
     - Column-joined scan chains were about 7,900 flops long.
     - medium
     - Four chains in the tile, joined by half-column at the top.
     - ``make scan-shift-tile`` (4 chains) and ``make scan-shift-top`` (16
       joined chains of 4,648 and 4,652 flops and the top's 4), both on
       final netlists
   * - DR-15
     - After an overrun during the M-step, each tile's marker found send-full
       clear and loaded the overrun round. The next accepted round then found
       send-full set and the top accumulated the overrun round's shots.
     - high
     - The top sends ``round_end_discard`` with the strobe of an overrun round.
       A marker with discard only clears the live buffer.
     - tile:rounds, top:overrun
   * - DR-16
     - A refitted class took its log-weight from its own weight while a class
       below the floor kept an old one, so after a clear the excited LLR was
       off by a factor of 9.
     - medium
     - The log-weight is the class's share of the qubit's total weight, read
       from all three word A SRAMs together.
     - model, top:refit
   * - DR-17
     - Software could not load a calibration while rounds ran, because the
       next refit overwrote it.
     - medium
     - ``CTRL.suspend``: round ends are sent with discard and no refresh starts.
     - top:suspend
   * - DR-18
     - Inverse terms 1.4, 1.6, 2.4 round to 1, 2, 2, which fit their fields
       but form an indefinite matrix.
     - medium
     - The M-step keeps the previous record unless a > 0, c > 0 and
       a x c > b^2 on the rounded integers.
     - model
   * - DR-19
     - A 64-bit word read as two halves across a refresh mixed old and new
       fields.
     - medium
     - A low-half read captures the whole word, and the following high-half
       read of that word returns the kept half.
     - top:ahb
   * - DR-20
     - The refit variance took v = m_II - mu^2 from two ratios with a shared
       0.4% reciprocal error and a weight biased by the decay's truncation. A
       cluster at 1,000 LSB with no spread refitted to a variance of 4,093.
     - high
     - Ten fraction bits on W, rounded decay, a Newton step on the weight's
       reciprocal, and means with fraction bits in the variance. The residual
       error is about 3 x 10^-5 of the squared mean and is stated in the
       specification.
     - model (far clusters)
   * - DR-21
     - After a core reset, an ERROR transfer's request could still be seen high
       by the core side and carried out, or complete the next transfer.
     - high
     - The core side takes a request only after it has seen ``req`` low since
       its reset, and the fabric lowers ``req`` when it sees the core reset.
     - top:reset_core
   * - DR-22
     - With the reset values (decay 3, weight floor 150) no class could refit.
     - medium
     - ``WFLOOR`` resets to 16.
     - model (weight floor)
   * - DR-23
     - The fabric could not decide a push refused for a busy sequencer, because
       the busy state is on the core side.
     - medium
     - The core side decides it and returns an error flag with ``ack``.
     - top:overlap
   * - DR-24
     - An M-step depth that is a multiple of three made the read and write of
       one parameter SRAM meet in a cycle.
     - medium
     - The depth from read to write satisfies L mod 3 != 0.
     - top:workload
   * - DR-25
     - A window access waiting for a job could complete, after a fabric reset,
       on the next transfer's request.
     - medium
     - The core side acts only while it sees ``req`` high and drops an access
       whose request falls.
     - top:reset_fabric
   * - DR-26
     - A point could take its class words from the old record and its scale
       from the new one.
     - medium
     - The scale is read with the record at R2 and carried to R11.
     - tile:updates
   * - DR-27
     - The marker cycle left open whether the write's set or the marker's
       clear won for the marked point's qubit.
     - medium
     - The clear wins.
     - tile:rounds
   * - DR-28
     - Tile budgets gave no minimum delays, so hold at the tile pins took
       credit that the top cannot give.
     - medium
     - Every minimum input and output delay of the tile is 0.
     - tile SDC, ``signoff`` early
   * - DR-29
     - A floor of 64 LSB^2 still gave inverse terms of 4,096 for a class with
       no spread.
     - low
     - ``VFLOOR`` resets to 400, and the representable range is stated.
     - model (clipped class)
   * - DR-30
     - The truncation of u and v was said to be harmless within 300 LSB, but
       it exceeds 1/32 nat at dI = 300.
     - low
     - The bound is stated as abs(dI) + abs(dQ) < 256.
     - model
   * - DR-31
     - A marker reaching R10 during a send that had started with send-full
       clear set send-full, and the end of that send cleared it, so the round
       was lost.
     - medium
     - A marker copies only when no send is in progress, from the request's
       cycle to the last record.
     - tile:sends
   * - DR-32
     - The top's own logic synthesizes to 87,139 cells (12,274 flops, of which
       about 7,000 in the M-step pipeline), against the planned 18,000 and the
       sign-off limit of 54,000. An exact M-step at one record a cycle needs
       about 7,100 partial-product bits, and the E-step about 1,600. Mapping
       with the kit's full adders and an area script gave the same count.
     - high
     - The M-step takes a record every second cycle and shares each
       multiplier between two products of a record, with Booth products
       reduced to carry-save form. Its arithmetic is unchanged. Round ends
       during a push or clear become overruns, so that no refresh waits and
       the refresh still lands within 1,000 cycles. Reviewed as DR-33 to
       DR-39. With fewer registers around the SRAMs, and ``-nordff`` in the
       top's synthesis, sign-off's size check reads 50,544 cells against
       54,000 (run top_route_3), so the row is closed.
     - ``signoff`` size, top:workload
   * - DR-33
     - Loading a calibration cleared the statistics, pushed and cleared
       ``CTRL.suspend`` without waiting. The push command reached the core
       about 25 cycles into the clear and was refused, and a suspend cleared
       25 cycles into a push made a round end 200 cycles later an overrun.
     - medium
     - Software waits for ``STATUS.busy`` to read 0 after the clear and after
       the push, before the next command and before clearing the suspend.
     - top:overlap
   * - DR-34
     - Three same-cycle cases had no stated outcome: a push or clear command
       and a round end in one cycle (both saw no job running, so two jobs
       could start), a round end in the cycle of a refresh's last update
       beat, and a ``CTRL.suspend`` write in the cycle of a round end.
     - medium
     - The round end wins and the command gets ERROR. The refresh still runs
       in its last beat's cycle, so that round end is an overrun. A round end
       sees the suspend bit from before the write.
     - top:overlap (push race, its shared cycle found by a ``CTRL`` write
       from the same fabric edge), top:overrun (round end swept across the
       refresh's last beat), top:suspend (suspend write both ways). Seen
       from the ports only: the overrun sweep finds the one-cycle boundary
       and checks both sides, but cannot show that it lies on the last
       beat's own cycle
   * - DR-35
     - Text still gave the old behaviour: the M-step at one record a cycle,
       ``round_end_discard`` set only for a running refresh, and the nibble
       products as the current design.
     - medium
     - The three passages were rewritten.
     - specification text
   * - DR-36
     - The refresh budget table added the marker's 11 cycles on top of the
       shot collection that overlaps them, and gave 767 records' cycles
       against 768 in the text. The M-step's start after the E-step's last
       write was not stated.
     - low
     - The table gives each step's cycle after the strobe (S + 980 at 48
       stages), the margin of 20 cycles, and the start rule.
     - top:workload (``refresh_cycles``)
   * - DR-37
     - The first shot request has one cycle of margin, and only if tile 0 is
       requested first. A tile in row 2 or above requested first would meet
       its marker during a send and lose its round.
     - low
     - The request order 0 to 15 and the margin are stated.
     - top:rounds, top:workload
   * - DR-38
     - The pairing argument named the wrong neighbour, and the Newton
       products' spacing was not given. At two stages apart the second Newton
       product meets the next record's first.
     - low
     - The text names the predecessor, and the Newton products stand three
       stages apart.
     - top:refit, mutants
   * - DR-39
     - The area text said that the partial-product bits per record fall. The
       per-record work is unchanged, and only the shared arrays shrink.
     - low
     - Reworded.
     - specification text
   * - ECO-1
     - Ten AND2 cells between the stage-13 registers and the LLR pins took
       34 to 48 ps at SS from an output budget that had about 40 ps left in
       top_route_3, and put ten more loads on ``llr_valid``.
     - high
     - The stage-13 registers load zero unless stage 12 holds a valid point,
       and their two clock gates also open in the cycle after a valid point
       and in reset. The pins stay driven by the same registers through the
       same port buffers.
     - tile and top bench assertions that the slices are zero without
       ``llr_valid``, seen to fail on the 1.0 RTL
       (``runs/release_1.1_bench.rst``); the LLR output budgets in sign-off
   * - ECO-2
     - The 1.0 ECO steps would change the frozen clock tree (clock-pin
       buffers for port registers over 20 ps from the mean and for endpoints
       under 10 ps of setup) and leave their slew and hold buffers unrouted.
     - high
     - A 1.1 ECO stage (``flow/eco``) with no clock-pin step, slew and hold
       repair to 15 ps on the patched paths alone, the released cells and
       nets held dont_touch meanwhile, swaps after the route that skip the
       clock network and keep every hold endpoint at 5 ps or at its own
       slack, and a check that every net is routed.
     - not run: the ECO stage was not completed (probe tile_eco_3)
   * - ECO-3
     - Routing only the changed nets stopped the top's router three times
       with DRT-1231, on scan-enable pins of ``core_regs.g_scale`` flops that
       it had not been given, about 40 minutes a try (top_eco_2).
     - high
     - ``flow/eco/route.sh`` retries in a new session with the nets that the
       stop names routed again too, and only after three tries routes every
       signal net along its global route. The released database keeps the
       guides of every net, so the router rerouted the whole block and met
       hundreds of violations in released wires (probes tile_eco_1 and
       tile_eco_2). ``flow/eco/route.tcl`` therefore holds every net that
       keeps its wires as fixed special wiring during the route and gives it
       its wire back after, and a try that ends with violations beside held
       nets names them for the next try as well. Spare gates are placed
       where few released M1 and M2 wires cross them. Open: the router did
       not keep its new wires clear of the held special wiring, and
       sign-off found 2 shorts and 57 spacing faults between them (probe
       tile_eco_3).
     - the ECO route's log in ``runs/tile_eco_3.rst``; open
   * - ECO-4
     - The frozen exception list left out the cells that the ECO removes and
       moves: the swept decode gates, a cone that would drive a pin without
       its port buffer, and legalized resized cells.
     - medium
     - Port buffers stay in front of the pins (``eco_port_net`` and
       ``eco_rewire_port``). The ECO writes every added, removed, resized and
       moved cell by name (``eco_cells.txt``), and the sign-off
       configurations list them with a reason.
     - not run: the ECO stage was not completed
   * - ECO-5
     - The run-time and memory budget left out the 1.1 top synthesis, and
       the tile's sign-off beside the top's 36 GB detailed route leaves about
       3 GB of 47.
     - medium
     - ``flow/release_run.sh`` runs the 1.1 synthesis, the tile's ECO and its
       sign-off on CPUs 12 to 14 beside the top's base flow, and holds the
       top's detailed route until they are done. Each step's time and peak
       memory go to ``build/release_1.1/schedule.txt``.
     - not run: release 1.1 is built by ``make signoff`` without an ECO
   * - ECO-6
     - The top mutant that survives in 1.0 (``shot_seen`` stuck at 1 in
       ``srq_shot_buffer.sv``) changes only fields of unseen records, which
       the statistics zero by the separate seen bit, so a top test may not
       exist.
     - low
     - The specification defines those fields at the tile boundary (zero for
       an unseen record), so the spine stage asserts them where each tile's
       record enters the chain. The mutant check reads the RTL without
       assertions and still cannot see it; the README lists it with that
       reason.
     - the assertion in every top run; the tile bench; sign-off's mutants

   * - SC-1
     - The scan ports' budgets in the functional mode are the plan's own,
       since the ports carry data only in shift. The review proposed timing
       them in shift alone, with a written exception in func.
     - medium
     - Budgets are kept in both modes, so that no port of the block is
       unconstrained in the chip's timing. The join order meets them by
       layout and adds no cell.
     - sign-off's setup at SS in func
   * - SC-2
     - The plan claimed a capture credit on the new input leg (the south
       scan_in port to the row 7 tile) without the reported clock arrivals,
       and gave no minimum input delay for it.
     - medium
     - The minimum input delay of every scan input is 0 (integration notes,
       Port budgets). The run record gives the leg's setup and hold from the
       layout.
     - sign-off's setup at SS and hold at SS and FF
   * - SC-3
     - The chain outputs from row 4 (about 505 um from their ports) and the
       tile-to-tile hops of about 190 um in the north half-columns are
       estimates until routed.
     - low
     - None beyond the layout.
     - sign-off in func and shift
   * - SC-4
     - Each north chain now runs three vertical wires beside the spine
       along rows 4 to 7, where the update and shot buses already meet.
       Mirroring the north tiles about x would avoid the hops but changes
       their orientation and every pin position.
     - low
     - The global route's overflow is compared with the run before the
       change. The tiles keep their orientation.
     - run record top_route_11
   * - SC-5
     - The change is to the RTL of a design that had been routed. Under the
       freeze rules it would be an ECO patch with its own sign-off.
     - medium
     - Release 1.1 is a new layout of both levels from its own RTL, so the
       join changes in ``srq_top`` itself.
     - ``make signoff``
   * - SC-6
     - Pattern generation needs each chain's tile order, and the shift
       simulation traces the netlist, so it passes with any order.
     - medium
     - The integration notes give each chain's ports, tile order and length.
       ``scripts/scan_shift.py --order`` compares the traced tile order of
       every chain with ``tests/cases/scan_order_top.txt``, and ``make
       scan-order-fault-top`` shows it refusing the order of release 1.0.
     - ``make scan-shift-top``, ``make scan-order-fault-top``

First synthesis
---------------

The first synthesis of the tile at Q = 8, with scan flops swapped in, gave
33,579 cells (4,404 flops), above the 26,700 below which Q would be raised.
Q therefore stays 8, with 16 tiles and 17.0 G points/s (run
``tile_place_1``). The top's own logic gave 87,139 cells (DR-32), and 55,740
after the M-step change. The plan is corrected to these counts at Q = 8, the
lowest accepted value: about 34,400 cells for each tile and 50,500 for the
top (50,544 in sign-off's size check of run top_route_3), about 600,000 in
all, against the earlier estimates of 27,000 and 18,000.
