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

![srq_tile after routing](runs/srq_tile_route.png)

## Targets and results

Tile figures come from run tile_route_3 on the tile RTL of commit 6f81f5b.
Top figures come from the top RTL of commit 9f26079, the frozen RTL, built
from synthesis by `make signoff` (run top_route_3: the flow of commit
db73be7 up to the final stage, the ECO and every check from commit 36286a4).
The runs are described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks (`make signoff`) | tile_route_3 |
| core clock, tile | 941 ps at SS, hold at SS and FF | setup +8.7 ps, hold +11.1 ps at FF (sign-off) | tile_route_3 |
| tile placed WNS | no worse than -47 ps | -12.5 ps | tile_place_2 |
| throughput, tile | 1.0625 points/ns | 1 point a cycle, 1.0627 points/ns | tile bench, workload |
| throughput, block | 17.0 points/ns | 16 points a cycle, 17.003 points/ns | top bench, workload |
| latency, IQ to LLR | 14 cycles | 13 cycles | both benches |
| refresh after round end | 1,000 cycles | 955 cycles | top bench, workload and rounds |
| tile cells (synthesized, scan) | 81,000 (1.5 x 54,000) | 34,391 | tile_route_3 |
| top cells (own logic) | 54,000 (1.5 x 36,000) | 50,544 (sign-off's size check) | top_route_3 |
| tile static IR drop | 0.5% | 0.40% VDD, 0.41% VSS | tile_route_3 |
| tile port-register skew | 47.05 ps | 34.4 ps | tile_route_3 |
| tile clock-tree slew at TT | 60 ps | 48.7 ps (`make clock-tree-tile`) | tile_route_3 |
| tile Vt mix (SLVT, RVT) | at most 28%, at least 30% | 15.2%, 77.5% before recovery; 12.4%, 83.3% after | tile_route_3 |
| tile TT leakage | reported | 79.3 uW before recovery, 67.5 uW after | tile_route_3 |
| tile DRC, LVS | clean | clean | tile_route_3 |
| top placed WNS | no worse than -47 ps | +0.52 ps after the placement stage's repair with ideal clocks; -78.3 ps before it | top_place_3 (top_route_3) |
| top sign-off | SIGNOFF PASS | not passed: hold, one slew and the RTL comparison open (below); 25 checks pass | top_route_3 |
| core clock, top | 941 ps at SS, hold at SS and FF | setup +10.6 ps at SS; hold -15.9 ps at SS, -8.6 at TT, -17.2 at FF, **over** (sign-off) | top_route_3 |
| top flat timing | met at SS and FF, func and shift | **fails** (`make flat-timing`): func setup -28.2 ps at SS, hold -15.9 ps at SS and -22.6 ps at FF; in shift setup met, hold -223.5 ps at the top's clock-gate test enables | top_route_3 |
| top port-register skew | 47.05 ps | 40.8 ps at SS | top_route_3 |
| top clock-pin slew at TT | 60 ps | 41.0 ps (sign-off) | top_route_3 |
| top slew | 320 ps | 323.9 ps on one pin, **over** | top_route_3 |
| top static IR drop | 2.5% | 2.31% VDD, 1.90% VSS | top_route_3 |
| top global route | no overflow | 0 overflowed gcells | top_route_3 |
| top LVS, routing, grid | clean | clean | top_route_3 |
| top DRC | clean | pass (sign-off's deck on 427 of the die's 2,132 windows, the SRAMs as LEF pins) | top_route_3 |
| top scan shift | every chain | 20 chains pass (`make scan-shift-top`) | top_route_3 |
| top power | reported | 406.4 mW at TT on the workload (sign-off) | top_route_3 |
| top Vt mix (SLVT, RVT) | at most 28%, at least 30% | 9.2%, 79.2% after the ECO, no recovery | top_route_3 |

## Status

The tile is signed off: `make signoff` gives SIGNOFF PASS on the routed,
Vt-recovered tile of tile_route_3, and the project's clock-tree and
scan-shift scripts pass on it.

`make signoff` has run at both levels (top_route_3). It built the top from
synthesis to GDS, an ECO on the routed database and the hand-off views, and
ran both sign-off runs, the four-state simulations, both scan-shift runs,
both clock-tree checks and flat timing. It exits with an error, since the
top's sign-off and flat timing fail. Every miss is a row in
`signoff/pending`. The top's run (`runs/signoff_srq_top.txt`) passed 25
checks, among them bench, gate-level simulation, mutants, coverage, size,
equivalence, crossings, placement, grid, routing, LVS, DRC (sampled),
power, levels, goals and faults. Its ir, clocks and record checks failed
only because their pending rows had nothing left under them; the rows are
removed.

Closed:

- The specification and its reviews, the reference model, the RTL of both
  levels and its freeze, both testbenches (passing, with coverage and
  mutants in CI), both levels' flows to GDS and hand-off views, and the
  scripts for scan shift, flat timing, clock-tree slew and four-state
  simulation, each run on the final netlists of both levels.
- Top setup at every corner: +10.6 ps at SS after the ECO stage
  (`flow/srq_top/eco.tcl`), which swaps cells on paths under 10 ps to a
  faster threshold voltage and needs no new routing.
- Top placed timing: +0.52 ps with ideal clocks, after the placement stage's
  repair (`flow/srq_top/place.tcl`); -78.3 ps before it.
- Port-register skew (40.8 ps at SS), IR drop (2.31% VDD, 1.90% VSS) and the
  north tiles' clock: every tile is now clocked within 30 ps of the top
  registers that it talks to (137 to 174 ps late before).
- `scan_en` has its own buffer tree and meets shift setup in flat timing
  (+257.9 ps; -3,274 ps on top_route_1).

Open, with their rows in `signoff/pending`:

- Top hold (`srq_top:slack`): -15.9 ps at SS and -8.6 ps at TT on scan
  paths into the sequencer's record register, -17.2 ps at FF from the IQ
  ports into the north tiles.
- Slew (`srq_top:electrical`): 323.9 ps against 320 on one pin.
- RTL comparison (`srq_top:rtl`): sign-off pairs the final netlist's
  registers with the RTL's by name, and 828 of the RTL's have no partner.
  The synthesized netlist names a two-element register array as one vector
  (`update_seq.mstep.cross_pair[0][3]` to `[91]`, no `cross_pair[1]`), and
  other registers were renamed or merged. Equivalence of the final to the
  synthesized netlist and the bench on both netlists pass. `-nordff` in
  synthesis kept the M-step's table registers apart (they had been merged
  into the tables' read ports), but did not clear the check.
- Flat timing (`flat-timing`): func setup -28.2 ps at SS and hold -22.6 ps
  at FF read worse than sign-off's through the tile's views; in shift the
  fast enable tree leaves the top's clock-gate test enables 223.5 ps short
  of hold at SS, which the flow's hold repair, run in func with the enable
  free, did not report.

Known gaps:

- `make signoff` ran in two invocations: the first built the top from
  synthesis and stopped in the ECO stage on a fault of its script; the
  second, after the fix, found the earlier stages current by their content
  keys and ran the ECO, views and checks. The tile's stages were current by
  their keys and were not rebuilt; their keys had been rewritten during
  this work with no change to the tile's committed inputs, and its stamps
  were renewed by hand.
- The ECO stage swaps threshold voltages only. A first ECO with buffering
  and resizing stopped in detailed route with DRT-1231 (a pin without an
  access point on a net it had not touched) after 50 minutes, so hold
  repair on the routed database is not scripted yet.
- One mutant survives at the top (`srq_shot_buffer.sv`, the seen bit that
  gates `shot_valid` stuck at 1). It changes only unseen shot records, which
  the E-step multiplies by zero, so no top output shows it. The tile
  testbench catches it, and the top's bars pass with it.
- The top bench sees only the ports. Its overrun sweep finds the one-cycle
  boundary between a refresh's end and an accepted round end and checks
  both sides, but cannot show that the boundary is the last beat's own
  cycle.
- The top's synthesized netlist is written without ABC's fanout buffers,
  which placement removed before anyway.

The SRAM macros have typical-only Liberty and no layout, so every figure that
rests on them is an estimate.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout.
It runs the model's self-test, the sign-off command's lock, design, bench,
mutant and coverage checks on both levels, the four-state reset simulations,
the tile's flow through global placement with the flow checks and the
floorplan check, and `signoff run --early` on both levels.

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
| `make srq_top-eco` | threshold-voltage ECO on the routed top, then its final report and GDS as the eco variant, the hand-off |
| `make srq_top-final srq_top-views` | `srq_top` to GDS and its hand-off views, by the stages `srq_top-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route` and `-final` |
| `make fourstate` | four-state reset simulations of both levels (Icarus) |
| `make model-test` | the reference model's self-test |
| `make scan-shift-tile`, `scan-shift-top` | a random pattern shifted through every scan chain of the final netlists |
| `make flat-timing` | the top flat in OpenSTA at SS and FF, func and shift, with each tile copy's own SPEF |
| `make clock-tree-tile`, `clock-tree-top` | slew at every clock-tree pin, insertion delay and skew at WC, TC and BC |
| `make signoff` | rebuilds both levels to GDS, ECO and views, runs `signoff --record` on both and every check above (three at a time), and fails unless all pass; it takes about three hours and runs outside CI. `SRQ_TOP_THREADS` and `SRQ_TOP_CPUS` set the top flow's threads and CPUs (top_route_3: 12 on 0-11), `CHECK_CPUS` the checks' |

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact Python reference model and its self-test |
| `tb/` | testbenches and the SRAM models |
| `tests/` | case generators, generated cases, four-state benches |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl per level, and the shared library |
| `scripts/` | floorplan checks, table generator, scan shift, flat timing and clock-tree checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table, run records and layout pictures |
