# Ilkeston-SRQ

Ilkeston-SRQ is the soft-readout likelihood quantizer of a 128-qubit
error-correction controller. It scores every running-integrated IQ point of
the readout matched-filter bank against three Gaussian class models of its
qubit (ground, excited, leakage) and gives the syndrome decoder a 4-bit
excited-versus-ground LLR and a 3-bit leakage LLR, one point per tile per
cycle. Once per round it collects the last point of each qubit, accumulates
decayed class statistics, refits the models and loads them back. It is built
on ASAP7 at 1.0625 GHz (941 ps) at the SS corner: sixteen copies of the tile
`srq_tile` (eight qubits each) under the control top `srq_top`, which holds
nine SRAM macros, the refit engine and an AHB-Lite slave.

<img src="runs/srq_top_route_8.png" alt="srq_top after routing" width="160">

The top after routing (top_route_8, release 1.0): sixteen tiles in two columns, the
spine between them with the SRAMs and the refit engine, and the IQ and LLR
ports on the die edges beside each tile.

## Releases

| Release | Commit | State |
|---|---|---|
| 1.0 | 5ebb5fd | signed off at both levels; the table below is its |
| 1.1 | main, after 5ebb5fd | LLR slices zero without `llr_valid`, a `REVISION` register at 0x0020, and two mends at the top (a window access that waited for ever behind round ends at the refresh length plus one, and `STATUS.busy` without its job bit); to be laid out again at both levels; **not signed off**: the tile's layout passes sign-off's design checks, the top's misses setup by 39.1 ps at three scan outputs (see Release 1.1) |

## Targets and results of release 1.0

The figures come from one `make signoff` run of commit 5ebb5fd, release
1.0, from a clean clone beside the locked limits with an empty build folder
(run top_route_8, whose tile is tile_route_9; `runs/top_route_8.rst`),
unless the Run column names another. Both levels sign off: `SIGNOFF PASS`
for `srq_tile` (28 checks) and `srq_top` (30 checks) in that run, with every
project check of `make signoff` passing, and `signoff/pending` holds no row.
Release 1.0 is commit 5ebb5fd; the release bars (`signoff run
signoff/NAME.toml --release`) on that run's results are recorded in
`runs/release_1.0.rst`: `SIGNOFF PASS` at both levels (29 checks for the
tile, 31 for the top).

| Target | Limit | Measured | Run |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks; release bars pass (29 checks) | tile_route_9 |
| core clock, tile | 941 ps at SS, hold at SS and FF | setup +15.0 ps, hold +12.8 ps (sign-off) | tile_route_9 |
| throughput, tile | 1.0625 points/ns | 1 point a cycle, 1.0627 points/ns | tile bench, workload |
| throughput, block | 17.0 points/ns | 16 points a cycle, 17.003 points/ns | top bench, workload |
| latency, IQ to LLR | 14 cycles | 13 cycles | both benches |
| refresh after round end | 1,000 cycles | 955 cycles | top bench, workload and rounds |
| tile cells (synthesized, scan) | 81,000 (1.5 x 54,000) | 34,391 | tile_route_9 |
| tile die area (goal) | at most 8,931 um2 | 8,930.2 um2 (sign-off) | tile_route_9 |
| tile static IR drop | 0.5% | 0.40% (sign-off) | tile_route_9 |
| tile port-register skew | 47.05 ps | 33.1 ps at SS (sign-off) | tile_route_9 |
| tile clock-tree slew at TT | 60 ps | 30.3 ps (sign-off); CLOCK TREE PASS (`make clock-tree-tile`, which holds the tree to 60 ps at TT) | tile_route_9 |
| tile Vt mix (SLVT, RVT) | at most 28%, at least 30% | 15.3%, 77.5% before recovery; 12.6%, 83.2% after | tile_route_9 |
| tile TT leakage | reported | 78.02 uW before recovery, 66.97 uW after | tile_route_9 |
| tile DRC, LVS | clean | clean (sign-off) | tile_route_9 |
| top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks; release bars pass (31 checks) | top_route_8 |
| core clock, top | 941 ps at SS, hold at SS and FF | setup +7.3 ps at SS; hold +9.5 ps at SS, +0.07 ps at FF (sign-off) | top_route_8 |
| top flat timing | met at SS and FF, func and shift | FLAT TIMING PASS: SS func setup +7.34 ps; hold +9.49 ps at SS, +0.07 at FF; shift met; views at most 1.05 ps better than flat | top_route_8 |
| top cells (own logic) | 54,000 (1.5 x 36,000) | 52,055 (sign-off's `synth_cells`; its size check passes) | top_route_8 |
| top power | reported | 407.76 mW at TT on the workload, the tiles included (sign-off) | top_route_8 |
| top die area (goal) | at most 207,800 um2 | 207,771 um2 (253.8 x 818.64 um, from the outline); goals pass | top_route_8 |
| top slew | 320 ps | met, 273.8 ps at worst at SS (sign-off) | top_route_8 |
| top routing, DRC, LVS | clean | clean (sign-off; the deck on 427 of 2,132 windows, as sign-off draws them) | top_route_8 |
| top clocks (port skew, clock-pin slew) | 47.05 ps, 60 ps at TT | port skew 16.9 ps at SS; clock-pin slew 40.0 ps at TT (sign-off) | top_route_8 |
| top static IR drop | 2.5% | 2.32% VDD, 1.90% VSS (sign-off) | top_route_8 |
| top scan shift | every chain | 20 chains, pass | top_route_8 |
| top Vt mix (SLVT, RVT) | at most 28%, at least 30% | 11.4%, 76.6%; recovery ran and was undone by its guard (hold -0.0 ps after it, +0.07 before), so before and after are the same | top_route_8 |
| top TT leakage, own cells | reported | 108.6 uW before and after (no recovery kept); the recovery probe top_eco_4 took another database from 85.7 to 57.8 uW | top_route_8 |
| equivalence, RTL comparison (top) | pass | pass | top_route_8 |

## Release 1.1

Release 1.1 is built from its own RTL as a new layout of both levels by
`make signoff`, with the release 1.0 flow. The earlier plan, an ECO on 1.0's
routed databases, was not completed (`runs/tile_eco_3.rst`,
`runs/top_route_9.rst`); its patches and stage stay in `eco/` and
`flow/eco/`, outside the build, and run at commit 58e5205.

| Item | Result |
|---|---|
| tile and top benches on the 1.1 RTL | the LLR slices are checked zero without `llr_valid` in every cycle at the tile's pins and the top's ports, `REVISION` reads 0x0101 (also in core reset) and a write to it gets ERROR; these runs fail on the 1.0 RTL (`runs/release_1.1_bench.rst`) |
| four-state, model | FOURSTATE PASS at both levels and the model's 36 tests pass on the 1.1 RTL (run here, not in a sign-off run) |
| mends at the top | top runs `window_wait` (a statistics read behind a refresh with round ends every 946 and 473 cycles, answered within 2,000 core cycles with the right data) and `status_busy` (STATUS swept over a round end's acceptance cycle; busy is the OR of bits 1 to 3 in every STATUS read of every run) fail on the RTL before 5bf7bfc and pass after it; all twelve top runs pass (`runs/release_1.1_bench.rst`) |
| tile layout (tile_route_10, 11) | built from synthesis with the 1.0 flow in 68 min on 8 threads; sign-off passed its 28 checks (setup +15.0 ps, hold +7.9 ps, 34,940 cells, 8,930.2 um2) but `make clock-tree-tile` failed at 60.6 ps against 60 ps at TT on one gate's first-level buffers; with a BUFx24 for tree buffers that drive more than twelve buffers (tile_route_11) the worst is 43.9 ps and every check of the design passes in sign-off (setup +15.0 ps, hold +7.4 ps), from a copy of the configuration (`runs/tile_route_10.rst`) |
| top layout (top_route_10, probe) | built from synthesis with the 1.0 flow on 12 threads, on tile_route_10's tile; its ECO ends at setup -39.1 ps and hold +5.4 ps (flow), where release 1.0 ended at +7.34 ps. Every endpoint below zero is an output port: `scan_out[5]`, `[4]` and `[7]` (-39.1 to -4.8 ps), the end of one tile's chains, whose tile arc (527 to 557 ps) and 562 ps of repeaters across the top no swap can shorten, and three LLR ports (at most -1.9 ps); every register meets setup (+7.85 ps). No sign-off ran on the top (`runs/top_route_10.rst`) |
| `make ci` | `ci: 12 passed, 0 failed` on a clean clone of 8f77b7a with an empty HOME (the view check's bad-input step included); later commits change records, documents and `signoff/pending` only |

Open (`signoff/pending`):

- Setup at the top: -39.1 ps on the scan outputs of one tile in func
  (top_route_10). The fix is to be judged at the next run's placement:
  end each tile chain on a flop beside its `scan_out` pin, or end the
  half-column chains at the tile nearest their ports.
- No `make signoff` of release 1.1 has run: the tile was built twice and
  probed with sign-off, the top once without sign-off, and the release run
  of both levels, their sign-off, flat timing and the top's checks remain.
- The top's views are now written as the tile's, for both clocks, and
  `make flat-timing` holds them to flat timing at every port arc (1.0 ps)
  and times `scan_en` into every SE pin of both levels in its shift
  sessions. The writer and the check ran on the tile and on a two-tile
  stand-in only, not yet on the top. Sign-off itself holds `scan_en`
  constant.
- Spare gates are not part of the new layout.

## Status of release 1.0

Closed in top_route_8, against top_route_7: setup at SS, from -3.4 to +7.3
ps, by the ECO's clock-pin step (`flow/srq_top/eco_clocks.tcl`: on the
route's own extraction, clock-pin buffers or a later net of their own tree
for the last setup endpoints, and buffers toward the mean clock arrival for
the port registers); port-register skew fell from 36.96 to 16.9 ps. Both
levels sign off in one clean `make signoff`, the project's flat timing,
scan-shift, clock-tree, four-state, hand-off and Vt-mix checks pass on the
same run, and sign-off's lock check passed in it. The tile came out as in
tile_route_6.

Open: nothing in `signoff/pending`. Thin or not done:

- Hold at FF is met by 0.07 ps, on a scan input of the M-step
  (`update_seq.mstep.mean_pair[1][20]`), by sign-off and by flat timing
  alike. The swaps after the ECO route trade hold for setup down to 0.
- Vt recovery of the top ran and was undone by its own guard (hold -0.0 ps
  after it); the top's mix meets the limits without it.

Known gaps:

- `make clock-tree-top` holds the top's tree to the library's slew limit,
  which the buffer chains' inner nets need, not to 60 ps at TT; it passed
  on top_route_6, where sign-off read 158.34 ps on 76 register clock pins.
- The ECO stage routes every signal net again (54 minutes on twelve
  threads in top_route_8).
- The top's GDS still holds every standard cell's shapes twice (once from
  the kit's GDS and once from the tile's); they coincide, and LVS passes.
  Release 1.1 fixes it (`scripts/gds_single_cells.py`), and `make handoff`
  now refuses such a GDS.
- One mutant survives at the top (`srq_shot_buffer.sv`, the seen bit that
  gates `shot_valid` stuck at 1). It changes only unseen shot records, which
  the E-step multiplies by zero, so no top output shows it. The tile
  testbench catches it, and the top's bars pass with it.
- The top bench sees only the ports. Its overrun sweep finds the one-cycle
  boundary between a refresh's end and an accepted round end and checks
  both sides, but cannot show that the boundary is the last beat's own
  cycle.
- The tile's own constraints drive its inputs with a BUFx4, while its views
  let the top bring up to 320 ps of slew to a pin.
- The top's synthesized netlist is written without ABC's fanout buffers,
  which placement removed before anyway.

The SRAM macros have typical-only Liberty and no layout, so every figure that
rests on them is an estimate.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout.
It runs the model's self-test, the sign-off command's lock, design, bench,
mutant and coverage checks on both levels, the four-state reset simulations,
the tile's flow through global placement with the flow checks and the
floorplan check, `signoff run --early` on both levels, the Vt-mix check on a
planted report that it must refuse, and the test of the GDS via renaming
(`tests/test_gds_unique_vias.py`), which first reproduces the merge fault
that the renaming prevents, and the test of the single-copy standard cells
(`tests/test_gds_single_cells.py`), which first reproduces the doubled cells
of the merge.

The project needs these tools on the path: `signoff` (the project's sign-off
command, which judges every level), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog and
Python 3.11. The ASAP7 platform of OpenROAD-flow-scripts is the only process
kit used. `build/` holds everything that the flow writes and is never
committed.

| Target | What it does |
|---|---|
| `make ci` | the checks above |
| `make tile-final tile-views` | `srq_tile` to GDS and its hand-off views |
| `make srq_top-eco` | ECO on the routed top (threshold-voltage swaps, clock-pin buffers and moves for the port registers' skew and the last setup, slew and hold repair with buffers and delay cells, a new route along the global routes, swaps for setup and hold again, Vt recovery), then its final report and GDS as the eco variant, the hand-off |
| `make srq_top-final srq_top-views` | `srq_top` to GDS and its hand-off views, by the stages `srq_top-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route` and `-final` |
| `make fourstate` | four-state reset simulations of both levels (Icarus) |
| `make model-test` | the reference model's self-test |
| `make scan-shift-tile`, `scan-shift-top` | a random pattern shifted through every scan chain of the final netlists |
| `make flat-timing` | the top flat in OpenSTA at SS and FF, func and shift, with each tile copy's own SPEF |
| `make clock-tree-tile`, `clock-tree-top` | slew at every clock-tree pin, insertion delay and skew at WC, TC and BC |
| `make signoff` | both levels from synthesis to GDS, views and hand-off, then every check: the tile first (`NUM_CORES` threads on `FLOW_CPUS`), then the top (`SRQ_TOP_THREADS` on `SRQ_TOP_CPUS`), then sign-off of both levels, flat timing, scan shift, clock trees, four-state and Vt mix, three at a time; it fails unless all pass. Release 1.0's run used 8 threads on CPUs 0-7 for the tile and 12 on CPUs 0-11 for the top and took 5 h 58 min |
| `make handoff` | each level's GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF and one stand-alone SDC a mode under `build/handoff/` (release 1.1's files), checked by `scripts/check_handoff.py`, which also refuses a GDS with a cell defined or drawn twice |
| `make tile-vt-mix` | the tile's Vt mix and TT leakage before and after recovery, held to the limits |

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `eco/`, `flow/eco/` | the ECO plan for release 1.1 (patches on release 1.0 and the ECO stage); not part of the build, runnable at commit 58e5205 (`make tile-eco`) |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact Python reference model and its self-test |
| `tb/` | testbenches and the SRAM models |
| `tests/` | case generators, generated cases, four-state benches |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl per level, and the shared library |
| `scripts/` | floorplan checks, table generator, scan shift, flat timing and clock-tree checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table, run records and layout pictures |
