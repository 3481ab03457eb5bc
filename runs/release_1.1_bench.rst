Release 1.1 benches
===================

The benches of release 1.1 were first written as ``eco/release_1.1_bench.patch``
on release 1.0's, applied after the RTL patch in a copy; since commit d6aa91b
both patches are folded into the tree. They check the two
functional changes of 1.1 from the specification, and the shot record rule
of the tile, at these places:

======================================  ================================================  ==========================================
Check                                   Where                                             Runs
======================================  ================================================  ==========================================
LLR slices zero without ``llr_valid``   ``tb/srq_tile_tb.sv``, every cycle from the       all eight tile runs
                                        first edge that samples ``core_rst_n`` low
same, each tile's slice of the top      ``tb/srq_top_tb.sv``, every cycle from the        all ten top runs
ports                                   fifth edge of the first port reset, when the
                                        tiles take it
same, known and zero after a reset      ``tests/fourstate/``, both levels                 four-state simulation
``REVISION`` reads 0x0101 with OKAY,    ``tests/gen_top_cases.py``                        ahb, reset_core, reset_fabric, reset_both
served on the fabric side, also
pipelined, IDLE and BUSY
``REVISION`` writes get ERROR and       ``tests/gen_top_cases.py``                        ahb
change nothing, wrong sizes and
misaligned reads get ERROR, 0x0024,
0x0028, 0x0040 and 0x4020 unmapped
``REVISION`` read and written during    ``tb/srq_top_tb.sv`` (core reset procedure,       reset_core, reset_both
a core reset, and after both resets     reset values)
a tile's shot record is zero without    ``rtl/srq_spine_stage.sv``, an assertion on the   all ten top runs
``shot_valid``, and an unseen record    tile-side shot inputs of each spine stage
carries only its qubit index
======================================  ================================================  ==========================================

Both benches now read their cases from the ``tests/cases`` beside their own
source tree. Before this change the 1.1 benches, run from the project's
root, read release 1.0's cases from ``tests/cases`` and not the 1.1 copy
under ``build/release_1.1/src``. Only the top's ahb and reset cases changed.
Every other case file is as generated before, and the figures are those of
1.0 (points_per_cycle 1 and 16, latency_cycles 13, refresh_cycles 955).

Release 1.0
-----------

The bench patch alone was applied to a copy of commit 5ebb5fd outside the
repository and run by ``signoff run --only design,bench`` with a design file
pointing at that copy. Every tile run fails, for example::

  FAIL  bench        0 of 8 items passed, 26 s
  cycle 4057: LLR slices without llr_valid: llr_qubit 6, llr_excited 9, llr_leakage 5
  fail run/test=workload: BENCH FAIL, after: workload: 4059 cycles, 4000 LLRs and 552 shot records compared, 59 cycles of cleared slices, 2 mismatches

Nine of the ten top runs fail::

  FAIL  bench        5 of 14 items passed, 232 s
  fail run/test=workload: BENCH FAIL, after: ERROR at core cycle 14194 (13370748): tile 0 LLR slices without llr_valid: qubit 3, excited 9, leakage 5
  fail run/test=ahb: BENCH FAIL, after: ERROR at core cycle 1936 (1823370):  read 0020 (op 84) got ERROR
  fail run/test=reset_fabric,fabric_ns=2.0: BENCH FAIL, after: ERROR at core cycle 12075 (11374370):  read 0020 (op 961) got ERROR

The refit run passes on 1.0, because no tile in it goes idle after a point.
The four-state benches, run with Icarus as ``make fourstate-tile`` and
``make fourstate-top`` build them, fail on 1.0 in every checked cycle::

  FOURSTATE FAIL srq_tile at 4000: llr_valid 0 llr_qubit xxx llr_excited xxxx llr_leakage xxx shot_valid 0 shot_data 0000000000 scan_out 0000
  FOURSTATE FAIL srq_top at 48000: llr_valid 0000 llr_qubit xxxxxxxxxxxx llr_excited xxxxxxxxxxxxxxxx llr_leakage xxxxxxxxxxxx hreadyout 1 hresp 0 hrdata 00000000 scan_out 00000

Release 1.1
-----------

On CPUs 12 to 14, from the project's root::

  make release-sources
  signoff run signoff/srq_tile.toml --only lock,design,bench,mutants,coverage --out build/ci/bench_tile_full
  signoff run signoff/srq_top.toml --only lock,design,bench,mutants,coverage --out build/ci/bench_top_full

The tile took 3 min 18 s and the top 19 min 7 s. Their verdict lines::

  SIGNOFF PARTIAL srq_tile (not signed off): 5 passed; not run: gatesim, size, equiv, ...
  SIGNOFF PARTIAL srq_top (not signed off): 5 passed; not run: gatesim, size, equiv, ...

=====================  ===========================================  ===========================================
Item                   srq_tile                                     srq_top
=====================  ===========================================  ===========================================
lock, design           pass                                         pass
bench                  11 of 11, runs 0.5 s in all                  14 of 14, runs 52 s in all by sign-off's
                                                                    count, over the 40 s guide
coverage               lines 100% (219 of 219), branches 100%       lines 98.9% (946 of 957), branches 96.8%
                       (78 of 78)                                   (366 of 378), none missed in 1.1's lines
mutants, all           29 of 30 caught, 1 proved equivalent         29 of 30 caught, 1 proved equivalent
mutants, control       20 of 20 caught, 2 proved equivalent         20 of 20 caught
survivor               ``srq_quantizer.sv:49``, bit 17 of the       ``srq_shot_buffer.sv:163``, ``shot_seen``
                       magnitude stuck at 0                         stuck at 1 in tile 12
four-state (Icarus)    FOURSTATE PASS srq_tile                      FOURSTATE PASS srq_top
=====================  ===========================================  ===========================================

The tile's mutant at ``srq_quantizer.sv:49`` cannot be shown by any test.
The magnitude of a 12-bit ratio times a scale of at most 63 is at most
129,024, below 2^17, so bit 17 is always 0. The mutant check proves it
equivalent and draws another (``mutants.csv`` of the CI run of commit
74ea0c4: 30 of 30 caught, 2 proved equivalent, and 20 of 20 in control
logic).

With the 1.0 bench on the 1.1 RTL the same count was 54 s, its ahb run
ending early at a failure, while the physical build ran on CPUs 0 to 11.
Paired runs of the old and the new bench on one CPU differ by less than
their spread from run to run.

Shot record assertion
---------------------

A deliberately broken assertion in a scratch copy of the spine stage fails
sign-off's bench run::

  fail run/test=workload: %Error: srq_spine_stage.sv:103: Assertion failed in srq_top_tb.dut.g_column[0].g_row[0].stage.broken_record: 'assert' failed.

The survivor's change, made by hand in every tile of a scratch copy, fails
the top's overrun run on the real assertion::

  fail run/test=overrun,fabric_ns=2.0: %Error: srq_spine_stage.sv:104: Assertion failed in srq_top_tb.dut.g_column[0].g_row[0].stage.tile_record_zero: 'assert' failed.

The mutant check still does not kill it. It reads the RTL with
``read_slang --ignore-assertions`` and ``chformal -remove``
(``build/ci/bench_top_full/mutants/read_slang.ys``) and simulates a
flattened rewrite, ``mutants/mutated.v`` beside it, which holds neither the
assertion nor a spine stage instance. Mutant 3 ends its overrun run with BENCH PASS. No port of the top
shows the change, and the bench may not look inside, so no bench test can
catch it. The tile's bench catches the same change at the tile.

A scratch copy of ``signoff/srq_top.toml`` with ``[[mutants.keep]]`` for
``srq_spine_stage`` simulates the spine stages as written, assertion
included. Its mutant check caught mutant 3 in the ahb run, 30 of 30 caught
and 20 of 20 in control logic. The spine stage's own logic then leaves the
draw. A checker module holding the assertion alone, kept the same way,
fails the check instead (``fail keep/srq_shot_record_check: the design has
0 instances of this module``, run ``build/ci/top_eco_mutants``), because a
module without outputs is swept from the RTL that the check reads. Keeping
the whole spine stage would take its own logic out of the mutants' draw to
kill a mutant of another module, so the configuration keeps no module, and
the survivor stays listed as one that no port of the top shows, caught by
the assertion in the bench's own runs and by the tile bench.

Mends of the top: window access and STATUS
------------------------------------------

Two top runs check the mends of commit 5bf7bfc, from the interface's rules
(``+test=window_wait`` and ``+test=status_busy``, ``+fabric_ns=2.0``):

- window_wait: tile 0 loaded, ``WFLOOR`` at 0xFFFF so that every refresh
  keeps its records, statistics cleared, suspend off. Round ends come at S
  and every 946 cycles after it (five), and a statistics read starts at
  S + 200. The read must be answered within 2,000 core cycles, not before
  S + 900, and both halves must equal the model's statistics after the
  first refresh (the generator asserts that they differ from the second's).
  The same follows at a period of 473 cycles. ``OVERRUN`` and
  ``REFRESHES`` are checked against the model after each train.
- status_busy: a ``STATUS`` read against a round end, moved one core cycle
  a trial over 16 trials from an aligned fabric edge, must read 0x03 up to
  some offset and 0x00 after it, with one change. Every ``STATUS`` read of
  every top run now checks that busy is the OR of bits 1 to 3, that at most
  one of them is set and that bits 31 to 5 are 0. The reads right behind a
  push and a clear command (suspended) must give 0x15 and 0x19.

Both fail on the RTL before 5bf7bfc and pass after it (Verilator, as the
sign-off bench builds it)::

  before  window_wait   ERROR at core cycle 4125: read 2018 (statistics word A of qubit 3 class 0, started at core cycle 2124 during a refresh) was not answered by core cycle 4124
  before  status_busy   ERROR at core cycle 7420: STATUS read 00000001: busy must be the OR of the refresh, push and clear bits, with one at most
  after   window_wait   BENCH PASS (the read answered after 757 core cycles in both trains)
  after   status_busy   BENCH PASS: refresh seen up to offset 5, idle from offset 6

The read was also run at single periods in a scratch copy: the RTL before
the mend hangs at 473, 43 and 2 cycles and answers at 945 and 947, and the
mended RTL answers at all of them. ``signoff run signoff/srq_top.toml
--only bench`` on the mended RTL passed all twelve runs (44.5 s in all).
The ten earlier runs pass on both RTLs, so only the new runs catch these
faults.

Not covered: a single AHB master cannot place a ``STATUS`` read in the
cycle right after its own command is taken, so the push and clear reads
pass on both RTLs and only the round end's acceptance cycle is tested.
window_wait sends points to tile 0 alone and keeps every record, so refits
during back-to-back refreshes are not exercised there. The top bench
builds in Verilator only.

Not run
-------

Gate-level simulation of the new benches has not been run; it needs the
ECO's final netlists. The REVISION read during a core reset was not reached on
1.0, where the reset_core run stops at its error limit before it.
