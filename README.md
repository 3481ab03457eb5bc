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

Figures come from the runs named in the last column, on the RTL of commit
6f81f5b; the runs are described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, tile | 941 ps at SS, hold at SS and FF | setup +10.1 ps, hold +0.4 ps (sign-off) | tile_route_2 |
| tile placed WNS | no worse than -47 ps | -12.5 ps | tile_place_2 |
| throughput, tile | 1.0625 points/ns | 1 point a cycle, 1.0627 points/ns | tile bench, workload |
| throughput, block | 17.0 points/ns | 16 points a cycle, 17.003 points/ns | top bench, workload |
| latency, IQ to LLR | 14 cycles | 13 cycles | both benches |
| refresh after round end | 1,000 cycles | 582 from idle, 818 behind a push | top bench, workload and overlap |
| tile cells (synthesized, scan) | 81,000 (1.5 x 54,000) | 34,391 | tile_route_2 |
| top cells (own logic) | 54,000 (1.5 x 36,000) | 87,139, **over** | DR-32 |
| tile static IR drop | 0.5% | 0.55% on VSS, **over** | tile_route_2 |
| tile port-register skew | 47.05 ps | 47.8 ps, **over** | tile_route_2 |
| tile clock-pin slew at TT | 60 ps | passed | tile_route_2 |
| tile Vt mix (SLVT, RVT) | at most 28%, at least 30% | 15.1%, 77.4% before recovery | tile_route_2 |
| tile TT leakage | reported | 73.4 uW before recovery (58.6 uW after recovery on route 1) | tile_route_2, tile_recover_1 |
| tile DRC, LVS | clean | 0 markers, clean | tile_route_2 |
| top placed WNS | no worse than -47 ps | -1,156 ps, **over** | top_place_1, second run |
| top routing, IR, timing | as locked | not run yet | |

## Status

Nothing is signed off yet.

Closed: the specification, the reference model, the RTL of both levels, both
testbenches (passing, with mutants caught and every survivor answered or
explained), the tile's flow to GDS, and the top's flow through global
placement (timing not met).

Open, with their rows in `signoff/pending`:

- The routed tile of the current RTL passes 23 sign-off checks and misses
  two by a small margin: port-register skew (47.8 ps against 47.05) and the
  static drop on VSS (0.55% against 0.5%). Route 1, of the previous RTL,
  read 0.40%.
- The top's own logic is 87,139 cells against a limit of 54,000 (DR-32). The
  exact one-record-a-cycle M-step needs a narrower architecture, which is the
  next change.
- The top places 1,156 ps short in its E-step and M-step products
  (top_place_1), for the same cause as its size.
  It has not been routed, so no top sign-off run exists. The scan shift
  simulation, flat timing across the hierarchy and the clock-tree slew script
  are not written yet.
- Two top-level mutants survive by design: survivor 28 is proved to change no
  output, and survivor 4 changes only unseen shot records, which the E-step
  multiplies by zero (the tile testbench catches it).

The SRAM macros have typical-only Liberty and no layout, so every figure that
rests on them is an estimate.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout.
It runs the model's self-test, the sign-off command's lock, design, bench and
mutant checks on both levels, the four-state reset simulations, the tile's
flow through global placement with the flow checks and the floorplan check,
and `signoff run --early` on both levels.

The project needs these tools on the path: `signoff` (the project's sign-off
command, which judges every level), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog and
Python 3.11. The ASAP7 platform of OpenROAD-flow-scripts is the only process
kit used. `build/` holds everything that the flow writes and is never
committed.

| Target | What it does |
|---|---|
| `make ci` | the checks above |
| `make tile-place` | `srq_tile` through global placement |
| `make srq_top-place` | `srq_top` through global placement |
| `make fourstate` | four-state reset simulations of both levels (Icarus) |
| `make model-test` | the reference model's self-test |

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
| `scripts/` | floorplan checks and table generator |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table, run records and layout pictures |
