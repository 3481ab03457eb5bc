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
Top figures come from the top RTL of commit 9f26079 unless the run column
says otherwise. The runs are described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | tile_route_3 |
| core clock, tile | 941 ps at SS, hold at SS and FF | setup +8.7 ps, hold +11.1 ps at FF (sign-off) | tile_route_3 |
| tile placed WNS | no worse than -47 ps | -12.5 ps | tile_place_2 |
| throughput, tile | 1.0625 points/ns | 1 point a cycle, 1.0627 points/ns | tile bench, workload |
| throughput, block | 17.0 points/ns | 16 points a cycle, 17.003 points/ns | top bench, workload |
| latency, IQ to LLR | 14 cycles | 13 cycles | both benches |
| refresh after round end | 1,000 cycles | 955 cycles | top bench, workload and rounds |
| tile cells (synthesized, scan) | 81,000 (1.5 x 54,000) | 34,391 | tile_route_3 |
| top cells (own logic) | 54,000 (1.5 x 36,000) | 55,740, **over** (87,139 before the M-step change) | synthesis of 9f26079 |
| tile static IR drop | 0.5% | 0.40% VDD, 0.41% VSS | tile_route_3 |
| tile port-register skew | 47.05 ps | 34.4 ps | tile_route_3 |
| tile clock-tree slew at TT | 60 ps | 48.7 ps (`make clock-tree-tile`) | tile_route_3 |
| tile Vt mix (SLVT, RVT) | at most 28%, at least 30% | 15.2%, 77.5% before recovery; 12.4%, 83.3% after | tile_route_3 |
| tile TT leakage | reported | 79.3 uW before recovery, 67.5 uW after | tile_route_3 |
| tile DRC, LVS | clean | clean | tile_route_3 |
| tile scan shift | every chain | 4 chains of 1,162 and 1,163 flops pass | `make scan-shift-tile` on tile_route_3 |
| top placed WNS | no worse than -47 ps | not measured on 9f26079 (its placement had not finished at this landing); -1,156 ps on the old M-step, **over** | top_place_1 |
| top after the clock tree | 941 ps at SS, hold at FF | setup -267 ps, hold -43 ps, **over** | top_cts_2 (M-step before 9f26079) |
| top routing, IR, sign-off | as locked | global route does not converge; not routed | top_cts_2 |

## Status

The tile is signed off: `signoff run signoff/srq_tile.toml` gives SIGNOFF
PASS on the routed, Vt-recovered tile of tile_route_3, and the project's
clock-tree and scan-shift scripts pass on it. The top is not signed off.

Closed: the specification and its reviews, the reference model, the RTL of
both levels, both testbenches (passing, with coverage and mutants in CI),
the tile's flow to GDS and hand-off views, the top's flow through the clock
tree, and the scripts for scan shift, flat timing and clock-tree slew.

Open, with their rows in `signoff/pending`:

- The top's own logic is 55,740 cells against 54,000. The M-step now takes a
  record every second cycle with shared Booth multipliers (87,139 before, see
  DR-32 to DR-39 in the design review), and the rest of the gap is still to
  be found in the RTL.
- Top timing is not met. After the clock tree the E-step's decay stage is
  267 ps short at SS and hold at FF is 43 ps short (top_cts_2, on the M-step
  of the first rewrite).
- The top's global route does not converge: it overflows at the south end
  of the SRAM stack, which needs a floorplan change. So the top has no
  routed database, GDS or views yet, and no top sign-off, flat timing or top
  scan-shift run on final files exists. The flat-timing and top scan-shift
  scripts were run on the placed top only.
- RTL freeze is not declared, because the top's size and timing still call
  for RTL changes.
- One mutant survives at the top (`srq_shot_buffer.sv`, the seen bit that
  gates `shot_valid` stuck at 1). It changes only unseen shot records, which
  the E-step multiplies by zero, so no top output shows it. The tile testbench
  catches it, and the top's bars pass with it.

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
| `make srq_top-place`, `srq_top-cts`, `srq_top-grt` | `srq_top` through placement, the clock tree and global route |
| `make fourstate` | four-state reset simulations of both levels (Icarus) |
| `make model-test` | the reference model's self-test |
| `make scan-shift-tile`, `scan-shift-top` | a random pattern shifted through every scan chain of the final netlists |
| `make flat-timing` | the top flat in OpenSTA at SS and FF, func and shift, with each tile copy's own SPEF |
| `make clock-tree-tile`, `clock-tree-top` | slew at every clock-tree pin, insertion delay and skew at WC, TC and BC |
| `make signoff` | rebuilds both levels to GDS and views, runs `signoff` on both and every check above, and fails unless all pass; it takes hours and runs outside CI |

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
