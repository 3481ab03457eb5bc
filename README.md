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

<img src="runs/srq_top_route_4.png" alt="srq_top after routing" width="160">

The top after routing (top_route_4): sixteen tiles in two columns, the
spine between them with the SRAMs and the refit engine, and the IQ and LLR
ports on the die edges beside each tile.

## Targets and results

The figures come from one `make signoff` run of commit a51e74f, from a
clean clone with an empty build folder (run top_route_4, whose tile is
tile_route_5; `runs/top_route_4.rst`), unless the Run column names another.
The tile signs off. The top does not, and its misses are listed under
Status. The fixes made for them since (commits 3a483cd, c078f18) have not
run through `make signoff`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks | tile_route_5 |
| core clock, tile | 941 ps at SS, hold at SS and FF | setup +14.9 ps, hold +12.9 ps (sign-off) | tile_route_5 |
| throughput, tile | 1.0625 points/ns | 1 point a cycle, 1.0627 points/ns | tile bench, workload |
| throughput, block | 17.0 points/ns | 16 points a cycle, 17.003 points/ns | top bench, workload |
| latency, IQ to LLR | 14 cycles | 13 cycles | both benches |
| refresh after round end | 1,000 cycles | 955 cycles | top bench, workload and rounds |
| tile cells (synthesized, scan) | 81,000 (1.5 x 54,000) | 34,391 | tile_route_5 |
| tile die area (goal) | at most 8,931 um2 | 8,930.2 um2 (sign-off) | tile_route_5 |
| tile static IR drop | 0.5% | 0.40% (sign-off) | tile_route_5 |
| tile port-register skew | 47.05 ps | 32.7 ps (sign-off) | tile_route_5 |
| tile clock-tree slew at TT | 60 ps | CLOCK TREE PASS (`make clock-tree-tile`, which holds the tree to 60 ps at TT) | tile_route_5 |
| tile Vt mix (SLVT, RVT) | at most 28%, at least 30% | 15.3%, 77.5% before recovery; 12.7%, 83.1% after | tile_route_5 |
| tile TT leakage | reported | 78.0 uW before recovery, 67.1 uW after | tile_route_5 |
| tile DRC, LVS | clean | clean (sign-off) | tile_route_5 |
| top sign-off | SIGNOFF PASS | **not passed**: routing, DRC, LVS, equivalence, the RTL comparison, hold and slew fail; 22 checks pass | top_route_4 |
| core clock, top | 941 ps at SS, hold at SS and FF | setup met (+11.7 ps by the flow); hold -4.1 ps at FF, **over** (sign-off) | top_route_4 |
| top flat timing | met at SS and FF, func and shift | SS met in func and shift (setup +11.74, hold +12.95 ps); FF hold -3.09 ps, **over**; views at most 0.69 ps better than flat | top_route_4 |
| top cells (own logic) | 54,000 (1.5 x 36,000) | 50,256 (sign-off's size check passes) | top_route_4 |
| top power | reported | 404.97 mW at TT on the workload (sign-off) | top_route_4 |
| top die area (goal) | at most 207,800 um2 | 207,771 um2 (253.8 x 818.64 um, from the outline) | top_route_4 |
| top slew | 320 ps | 426.5 ps on 3 pins, **over** | top_route_4 |
| top routing, DRC, LVS | clean | **fail**: the router's patches lost in the ECO route (26,392 M2 min-area misses, 50,561 V1 enclosures), 13 shapes missing from the GDS | top_route_4 |
| top clocks (port skew, clock-pin slew) | 47.05 ps, 60 ps | 23.5 ps, 45.2 ps (sign-off); CLOCK TREE PASS | top_route_4 |
| top static IR drop | 2.5% | 2.31% (sign-off) | top_route_4 |
| top scan shift | every chain | 20 chains, 81,570 scan flops, pass | top_route_4 |
| top Vt mix (SLVT, RVT) | at most 28%, at least 30% | 9.2%, 79.2% before recovery; 5.2%, 90.0% after | top_eco_4 (probe on top_route_3) |
| top TT leakage, own cells | reported | 85.7 uW before recovery, 57.8 uW after | top_eco_4 (probe on top_route_3) |

## Status

Closed in top_route_4, against top_route_3: the port budgets read by the
flow agree with sign-off's (the SPEF is read before the SDC), the tile's
views are no more than 0.69 ps optimistic at any tile pin, `scan_en` in
shift meets hold at SS and FF in flat timing, the tile pins are in bit
order, setup is met at the top at every corner, and the clocks, IR drop,
power and scan shift pass.

Open, each with its row in `signoff/pending` and its cause in
`runs/top_route_4.rst`:

- Equivalence and the first two RTL points: the tree stage moved two scan
  chain ends off their clock gate. Fixed in `port_clocks.tcl` (not run).
- The other 169 RTL points: registers that load a constant were tied off by
  synthesis. Synthesis now keeps them; on the synthesized netlist every
  register is proved (`runs/top_rtl_1.rst`), not yet on a routed one.
- Routing, DRC and LVS: the ECO route saved its wires after the
  extraction, which drops the router's patches. The route now writes its
  database first (not run). The tile's cell in the top's GDS differing from
  the tile's own GDS, and the 78 bent M6 wires, came from one via cell name
  in both levels' GDS, which the merge joined; each level's via cells now
  carry its name, and sign-off's LVS passed that item on top_route_4's GDS
  merged again (`runs/top_lvs_1.rst`; not run through `make signoff`).
- Slew: the ECO's hold repair put a delay cell on a long net. The ECO now
  buffers such nets (not run).
- Hold at FF (-4.1 ps, 12 endpoints): the route after the ECO moved hold by
  8 ps. The ECO route now ends with Vt swaps for hold, which took the flow's
  reading on a copy of this database from -3.09 to +0.50 ps; the flow reads
  1 ps better than sign-off there, so the ECO's buffer and delay-cell repair
  before its route now aims at 15 ps in place of 5 (not run).
- Vt recovery of the top has run only as a probe (top_eco_4). `make
  handoff` has run on this run's results (HANDOFF PASS at both levels), and
  flat timing on the delivered files read the same figures as on the
  project's constraints (`runs/handoff_1.rst`); it is not yet part of a
  `make signoff` run.

Known gaps:

- During the run, a command started in the main checkout rebuilt the tile's
  stages from synthesis to global route in the run's folder and was stopped;
  the tile's final files and views were untouched (`runs/top_route_4.rst`).
- Sign-off's lock check read N/A in that run, because the clone did not
  stand where the locked limits are found. It passes in the working tree.
- The ECO stage routes every signal net again (about 45 minutes and 34 GB
  on twelve threads).
- The tile's own constraints drive its inputs with a BUFx4, while its views
  let the top bring up to 320 ps of slew to a pin.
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
floorplan check, `signoff run --early` on both levels, the Vt-mix check on a
planted report that it must refuse, and the test of the GDS via renaming
(`tests/test_gds_unique_vias.py`), which first reproduces the merge fault
that the renaming prevents.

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
| `make srq_top-eco` | ECO on the routed top (threshold-voltage swaps, slew and hold repair with buffers and delay cells, a new route along the global routes, swaps for setup and hold again, Vt recovery), then its final report and GDS as the eco variant, the hand-off |
| `make srq_top-final srq_top-views` | `srq_top` to GDS and its hand-off views, by the stages `srq_top-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route` and `-final` |
| `make fourstate` | four-state reset simulations of both levels (Icarus) |
| `make model-test` | the reference model's self-test |
| `make scan-shift-tile`, `scan-shift-top` | a random pattern shifted through every scan chain of the final netlists |
| `make flat-timing` | the top flat in OpenSTA at SS and FF, func and shift, with each tile copy's own SPEF |
| `make clock-tree-tile`, `clock-tree-top` | slew at every clock-tree pin, insertion delay and skew at WC, TC and BC |
| `make signoff` | rebuilds both levels to GDS, ECO and views, gathers the hand-off folders, runs `signoff --record` on both and every check above (three at a time), and fails unless all pass; it took 4 h 16 min for top_route_4 and runs outside CI. `NUM_CORES` and `FLOW_CPUS` set the tile flow's threads and CPUs, `SRQ_TOP_THREADS` and `SRQ_TOP_CPUS` the top's (top_route_4: 8 on 0-7 and 12 on 0-11), `CHECK_CPUS` the checks' |
| `make handoff` | each level's GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF and one stand-alone SDC a mode under `build/handoff/`, checked by `scripts/check_handoff.py` |
| `make tile-vt-mix` | the tile's Vt mix and TT leakage before and after recovery, held to the limits |

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact Python reference model and its self-test |
| `tb/` | testbenches and the SRAM models |
| `tests/` | case generators, generated cases, four-state benches |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl per level, and the shared library |
| `scripts/` | floorplan checks, table generator, scan shift, flat timing and clock-tree checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table, run records and layout pictures |
