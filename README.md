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
| 1.1 | main, after 5ebb5fd | LLR slices zero without `llr_valid`, a `REVISION` register at 0x0020 and spare gates, by ECO on 1.0's routed databases; RTL and benches written and passing, ECO stage written; **not signed off**, its release run not made (see Release 1.1) |

The 1.0 RTL, flow and benches stay as they were, because 1.0's databases are
the ECO's start. The 1.1 RTL and bench changes are the patches in `eco/`,
which `make release-sources` applies to a copy under `build/`, and the
sign-off configurations judge that copy.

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

What is done, on the 1.1 sources (`runs/release_1.1_bench.rst`):

| Item | Result |
|---|---|
| tile bench, 8 runs | pass on 1.1; LLR slices checked zero without `llr_valid` in every cycle; every run fails on the 1.0 RTL |
| top bench, 10 runs | pass on 1.1; every tile slice of the LLR ports checked, `REVISION` reads 0x0101 (also in core reset), writes get ERROR; 9 of 10 runs fail on 1.0 |
| four-state, both levels | FOURSTATE PASS on 1.1, FAIL on 1.0 (unknown LLR slices) |
| mutants, tile / top | tile 30 of 30 and 20 of 20 in control logic; top 29 of 30 and 20 of 20 (CI run of 74ea0c4) |
| coverage, tile / top | lines 100% and 98.9%, branches 100% and 96.8% |
| `make ci` on a clean clone | `ci: 11 passed, 0 failed` on commit 74ea0c4, with an empty HOME (24 minutes, beside an ECO route) |
| tile ECO patch | 17 cells added and 10 swept; random simulation of both netlists changes exactly the 12 listed endpoints (`runs/tile_eco_1.rst`) |
| tile ECO route | the router reroutes only the patch's and the spares' nets: every released net is held as fixed special wiring during the route and gets its own wire back after it. `make tile-eco tile-eco-views` (probe tile_eco_3, scripts of 391337c) ran in 53 minutes on 3 threads: try 1 left 3 violations beside 3 released nets, try 2 routed those too and ended with none; setup +14.69 ps and hold +12.69 ps after 9 cells were made faster (`runs/tile_eco_2.rst`, `runs/tile_eco_3.rst`) |
| tile sign-off (probe) | **`SIGNOFF FAIL srq_tile`: 26 passed; failed: frozen, routing, drc, lvs** (`runs/signoff_srq_tile_eco_3.txt`). `lvs` finds 2 M2 shorts between spare tie nets and released nets, the routing check those and 16 corner-spacing faults, and the deck 5 corner-to-corner faults, all where the router laid new wires against the held special wiring without keeping them clear; `frozen` failed on exception patterns that match no change, since corrected. Equivalence and the RTL comparison with the 1.1 RTL, the 1.1 bench, gate-level simulation of it on both netlists, mutants, slack at every corner (setup +14.69 ps, hold +12.69 ps), IR drop and power pass (`runs/tile_eco_3.rst`) |
| tile timing before and after the ECO (flow) | hold at SS 33.24 to 32.38 ps, TT 23.17 to 23.83 ps, FF 12.62 to 12.69 ps, no endpoint under 5 ps before or after; LLR ports' setup at SS 92.99 to 92.14 ps (`make tile-eco-timing`, `runs/tile_eco_3.rst`) |
| top base | the 1.0 stages of the top rebuilt here did not repeat release 1.0: they part from top_route_8 from placement on, and 1.0's ECO stage on them ends with setup at -25.93 ps where top_route_8 had +7.34 ps (`runs/top_route_9.rst`); the cause is not found |

Not done: the release run (`make signoff` of 1.1); the top's 1.1 ECO, which
would start from a base that does not match release 1.0; a tile route that
sign-off accepts (the held route needs its new wires checked against the
released ones as regular wires); the top's views, hand-off and sign-off,
and with them the top's frozen check and flat timing on the 1.1 tile; the
before and after timing of fix 2 at the top; the measurement of the spare
gates on a final database. The new hand-off GDS check has not run
on 1.0's own top GDS (it refuses the doubled cells of a merge on small
layouts in CI and on a two-tile merge of 1.0's real tile GDS). The tile's
`[frozen]` table excepts the ten inverters that the patch sweeps, the only
start cells that leave; the top's holds a placeholder until its ECO has
run and written the cells that it sweeps to `eco_cells.txt`.

Known for 1.1:

- The released databases keep every net's global route, so a plain
  detailed route after the patch rerouted the whole tile (431 spacing
  violations in released wires on 1.0's unchanged tile, `runs/tile_eco_1.rst`).
  Holding the released nets as special wiring mends that, but the router
  then cannot move them and, as sign-off showed, does not keep its new
  wires clear of them either (tile_eco_3); spare gates whose pins lie under
  released M2 wires were unreachable; the spares are now placed where few released M1
  and M2 wires cross them, each with its own tie cell, and a try that ends
  with violations beside held nets hands them to the next try. The
  router's access-point write-back crashed on held pins until their stored
  preferred access points were cleared (`runs/tile_eco_2.rst`).
- The 7-hour budget of the release run is not shown: the run has not been
  made, and the top's detailed route alone took 112 minutes here against
  59.6 in top_route_8, with the tile's ECO beside it; the tile's ECO route
  (10 GB) beside the top's ECO route left about 3 GB of memory available.
- Hold at FF of 1.0 (+0.07 ps after its swaps, set to keep 5 ps): after
  the 1.0 ECO route and its setup swaps the path read -4.0 ps, the hold
  swaps could only slow cells that have a slower twin, and the setup swaps
  checked hold only at the swapped cell's own pins, so a faster cell or
  clock buffer that shortened another path was not seen. This is read from the 1.0 stage's code and top_route_8's
  record, not from its log: the 1.0 base rebuilt here (top_route_9) does
  not repeat 1.0, so its log is not 1.0's.
  The 1.1 swaps (`flow/eco/swap.tcl`) skip the clock network and check
  every hold endpoint under 5 ps after each round.
- One top mutant still survives (`srq_shot_buffer.sv`, the seen bit stuck
  at 1). The spine stage now asserts the tile's shot record where it enters
  the chain, which catches the change in the bench's own runs, but the
  mutant check reads the RTL without assertions. Keeping the spine stage
  whole in that check would kill it at the price of the spine stage's own
  mutants, and was not taken. The tile bench kills it.
- The tile's draw now holds `srq_quantizer.sv` bit 17 of the magnitude
  stuck at 0, which the mutant check proves equivalent (the magnitude is at
  most 129,024, below 2^17) and replaces.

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
of the merge. The model, four-state, bench, mutant and coverage checks run
on the 1.1 sources.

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
| `make signoff` | the release 1.1 run (`flow/release_run.sh`): rebuilds the 1.0 base of both levels, runs the 1.1 synthesis, the tile's ECO, views and sign-off beside the top's base flow on `SIDE_CPUS` (12-14), holds the top's detailed route until they are done, then the top's ECO, views, hand-off and every check, and fails unless all pass; each step's time and peak memory go to `build/release_1.1/schedule.txt`. `NUM_CORES` and `FLOW_CPUS` set the tile base's threads and CPUs, `SRQ_TOP_THREADS` and `SRQ_TOP_CPUS` the top's (release 1.0: 8 on 0-7 and 12 on 0-11). Release 1.0's run (commit 5ebb5fd) took 5 h 58 min |
| `make release-sources` | the 1.1 RTL, model, benches and cases: `rtl`, `tb`, `model` and `tests` copied to `build/release_1.1/src` and patched with `eco/release_1.1_*.patch` |
| `make release-tile-synth`, `release-top-synth` | each level's 1.1 RTL synthesized alone with its 1.0 settings (`files.synth` of the 1.1 sign-off) |
| `make tile-eco tile-eco-views` | the 1.1 ECO on the tile's released final database (`flow/eco`), as the `release_1.1` variant, and its views |
| `make srq_top-release-eco srq_top-release-views` | the same on the top's released database (1.0's ECO result), with the 1.1 tile's views and GDS |
| `make tile-eco-timing`, `srq_top-release-timing`, `release-vt-mix` | hold at SS, TT and FF, endpoints under 5 ps and LLR port slack before and after each level's ECO, one session a corner; Vt mix and TT leakage of both levels, 1.0 against 1.1 |
| `make release-spares` | count of each level's spare gates and the farthest logic cell from a spare of each type, on the final databases (`scripts/spare_cells.py`; at the top over the spine), failing on a spare that is not tied, dont_touch, RVT or placed |
| `make handoff` | each level's GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF and one stand-alone SDC a mode under `build/handoff/` (release 1.1's files), checked by `scripts/check_handoff.py`, which also refuses a GDS with a cell defined or drawn twice |
| `make tile-vt-mix` | the tile's Vt mix and TT leakage before and after recovery, held to the limits |

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `eco/` | release 1.1's RTL and bench changes, as patches on release 1.0 |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact Python reference model and its self-test |
| `tb/` | testbenches and the SRAM models |
| `tests/` | case generators, generated cases, four-state benches |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl per level, and the shared library |
| `scripts/` | floorplan checks, table generator, scan shift, flat timing and clock-tree checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table, run records and layout pictures |
