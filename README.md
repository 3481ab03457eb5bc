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

<img src="runs/srq_top_route_12.png" alt="srq_top after routing" width="160">

The top after routing (top_route_12, release 1.1): sixteen tiles in two columns, the
spine between them with the SRAMs and the refit engine, and the IQ and LLR
ports on the die edges beside each tile.

## Releases

| Release | Commit | State |
|---|---|---|
| 1.0 | 5ebb5fd | signed off at both levels; its table of targets and results is in `runs/release_1.0.rst` |
| 1.1 | b0f6789 (built); records and documents in the commits after it | LLR slices zero without `llr_valid`, a `REVISION` register at 0x0020, two mends at the top (a window access that waited for ever behind round ends at the refresh length plus one, and `STATUS.busy` without its job bit), and the north half-columns' tile chains joined from row 7 down; laid out again at both levels from an empty build folder at b0f6789 (tile_route_12, top_route_12); **signed off at both levels**: SIGNOFF PASS for the tile (28 checks) and the top (30 checks), release bars pass at both levels, and flat timing, the top's view check and the SE-pin timing pass on the same layout |

## Targets and results of release 1.1

The figures come from one layout of release 1.1, built at commit b0f6789
from an empty build folder: the tile of run tile_route_12 and the top of
run top_route_12 on it, with sign-off and the project's checks run on those
results in the same folder (`runs/top_route_12.rst`). The stages ran one
`make` target at a time, not as one `make signoff`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks; release bars pass (29 checks) | tile_route_12 |
| core clock, tile | 941 ps at SS, hold at SS and FF | setup +15.0 ps, hold +7.4 ps (sign-off) | tile_route_12 |
| throughput, tile | 1.0625 points/ns | 1 point a cycle, 1.0627 points/ns | tile bench |
| throughput, block | 17.0 points/ns | 16 points a cycle, 17.003 points/ns (sign-off) | top bench |
| latency, IQ to LLR | 14 cycles | 13 cycles | both benches |
| refresh after round end | 1,000 cycles | 955 cycles (sign-off) | top bench |
| tile cells (synthesized, scan) | 81,000 | 34,940 | tile_route_12 |
| tile die area (goal) | at most 8,931 um2 | 8,930.2 um2 (sign-off) | tile_route_12 |
| tile clock-tree slew at TT | 60 ps | 43.9 ps; CLOCK TREE PASS | tile_route_12 |
| tile Vt mix (SLVT, RVT) | at most 28%, at least 30% | 13.6%, 79.6% before recovery; 10.8%, 85.5% after | tile_route_12 |
| tile TT leakage | reported | 71.56 uW before recovery, 60.23 uW after | tile_route_12 |
| tile DRC, LVS, IR drop, port skew | clean, 0.5%, 47.05 ps | pass (sign-off) | tile_route_12 |
| top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks; release bars pass (`--release`, 31 checks) | top_route_12 |
| core clock, top | 941 ps at SS, hold at SS and FF | setup +5.7 ps at SS, hold +8.3 ps (sign-off) | top_route_12 |
| top flat timing | met at SS and FF, func and shift | **FLAT TIMING PASS**: setup +5.74 ps SS func, +185.43 ps SS shift, +244.69 ps FF func, +611.51 ps FF shift; hold +22.00 ps at SS, +8.35 ps at FF; the tile's views read at most 0.99 ps better than flat timing at any tile pin (limit 2.0 ps) | top_route_12 |
| `scan_en` into every SE pin | timed in shift, setup and hold | timed at all 7,982 SE pins of the top's flops and all 74,400 of the tiles' (flat timing, shift, SE pins free): setup at the tiles' pins +185.4 ps SS, +1,051.0 ps FF, at the top's +1,493.4 ps SS, +1,805.7 ps FF; hold at the top's pins +79.0 ps SS, +65.2 ps FF, at the tiles' +272.1 ps SS, +155.9 ps FF | top_route_12 |
| top views against flat timing | at most 1.0 ps better at any port arc | pass at SS, TT and FF (`make flat-timing`): 12,112 arcs of both clocks at 757 ports a corner, none better than flat timing; the closest reads 1.78 ps worse at SS and 2.00 ps worse at TT and FF | top_route_12 |
| top cells (own logic) | 54,000 | 52,493 (sign-off) | top_route_12 |
| top power | reported | 408.44 mW (sign-off, each tile at its own 20.15 mW) | top_route_12 |
| top die area (goal) | at most 207,800 um2 | 207,770 um2 (sign-off) | top_route_12 |
| top routing, DRC, LVS, IR drop, clocks | clean, 2.5% | pass (sign-off); IR drop VDD 2.32%, VSS 1.90%; clock slew 54.1 ps at TT | top_route_12 |
| top Vt mix (SLVT, RVT) | at most 28%, at least 30% | 10.92%, 76.90% (recovery undone by its guard) | top_route_12 |
| top scan shift | every chain, in the documented order | SCAN SHIFT PASS, 20 chains, tile order as in `tests/cases/scan_order_top.txt`; the order of release 1.0 is refused on 8 chains (`make scan-order-fault-top`) | top_route_12 |
| top clock tree | library and SDC limits | CLOCK TREE PASS | top_route_12 |
| hand-off | every view, both levels | HANDOFF PASS at both levels | top_route_12 |
| equivalence, RTL comparison (top) | pass | pass (sign-off) | top_route_12 |

## Release 1.1

Release 1.1 is built from its own RTL as a new layout of both levels, with
the release 1.0 flow and the changes below. The earlier plan, an ECO on
1.0's routed databases, was not completed (`runs/tile_eco_3.rst`,
`runs/top_route_9.rst`); its patches and stage stay in `eco/` and
`flow/eco/`, outside the build, and run at commit 58e5205.

| Item | Result |
|---|---|
| tile and top benches on the 1.1 RTL | the LLR slices are checked zero without `llr_valid` in every cycle at the tile's pins and the top's ports, `REVISION` reads 0x0101 (also in core reset) and a write to it gets ERROR; these runs fail on the 1.0 RTL (`runs/release_1.1_bench.rst`) |
| four-state, model | FOURSTATE PASS at both levels (tile_route_12's checks) and the model's 36 tests pass on the 1.1 RTL |
| mends at the top | top runs `window_wait` (a statistics read behind a refresh with round ends every 946 and 473 cycles, answered within 2,000 core cycles with the right data) and `status_busy` (STATUS swept over a round end's acceptance cycle; busy is the OR of bits 1 to 3 in every STATUS read of every run) fail on the RTL before 5bf7bfc and pass after it; all twelve top runs pass (`runs/release_1.1_bench.rst`) |
| tile layout (tile_route_12) | built from synthesis with the 1.0 flow and the BUFx24 rule for tree buffers that drive more than twelve buffers; every sign-off figure equals tile_route_11's; sign-off passes (28 checks), its release bars pass (29 checks), and the tile's scan-shift, clock-tree, Vt-mix and four-state checks pass |
| top layout (top_route_12) | built from synthesis on twelve threads; identical to top_route_11 up to the ECO, whose clock-pin step now aims 10 ps past its margin and advances further launching registers; setup +5.7 ps and hold +8.3 ps after the ECO (flow and sign-off) |
| top views | written for both clocks at SS, TT and FF, one corner a session, as the tile's are, and held to flat timing at every port arc (`scripts/view_arcs.py`, 1.0 ps); the check passes at SS, TT and FF on top_route_12 |
| `scan_en` timing | flat timing's shift sessions leave the SE pins free and time the enable into every one of them; the shift constraints give its cross-clock pairs no setup check, as they had no hold check |
| `make ci` | `ci: 12 passed, 0 failed` on a clean clone of b1aac44 with an empty HOME (17 min 9 s on CPUs 0 to 7), which holds the records of these runs; b0f6789, which built them, passed the same 12 steps |

Open: nothing in `signoff/pending`. Thin or not done:

- The top meets setup by 5.7 ps at SS and hold by 8.3 ps at FF, in
  sign-off and flat timing alike; the swaps after the ECO route trade hold
  for setup.
- Vt recovery of the top ran and was undone by its guard (setup +5.5 ps
  after it against +5.7 ps before); the top's mix meets the limits without
  it.
- The top's view check compares each input check at four points of the
  views' grid (clock slew 20 and 40 ps, data slew 20 and 80 ps) and each
  output arc at two loads (2.88 and 11.52 fF), not between or beyond them.
  Paths between the two clocks are cut while the arcs are read, since a
  view carries neither the AHB crossing's bounds nor `scan_en`'s budget of
  the other clock. Flat timing and sign-off time the crossing's bounds;
  a check from one clock's budget of `scan_en` into the other clock's
  flops is made in no run, as the specification (Scan) states.
- The figures come from `make` targets run one at a time in one build
  folder, not from one `make signoff`; the checks that `make signoff` runs
  all ran on these results.
- The known gaps of release 1.0 below stand for release 1.1 too, but for
  the doubled standard cells in the top's GDS, which 1.1 removes.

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
| `make scan-shift-tile`, `scan-shift-top` | a random pattern shifted through every scan chain of the final netlists; at the top each chain's tile order is also held to `tests/cases/scan_order_top.txt` |
| `make scan-order-fault-top` | the top's scan shift with release 1.0's chain order, which must be refused on eight chains |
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
