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
Top figures come from the top RTL of commit 9f26079, the frozen RTL, laid
out with the flow of commit 78e93a0 in the runs that the last column names.
The runs are described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks | tile_route_3 |
| core clock, tile | 941 ps at SS, hold at SS and FF | setup +8.7 ps, hold +11.1 ps at FF (sign-off) | tile_route_3 |
| tile placed WNS | no worse than -47 ps | -12.5 ps | tile_place_2 |
| throughput, tile | 1.0625 points/ns | 1 point a cycle, 1.0627 points/ns | tile bench, workload |
| throughput, block | 17.0 points/ns | 16 points a cycle, 17.003 points/ns | top bench, workload |
| latency, IQ to LLR | 14 cycles | 13 cycles | both benches |
| refresh after round end | 1,000 cycles | 955 cycles | top bench, workload and rounds |
| tile cells (synthesized, scan) | 81,000 (1.5 x 54,000) | 34,391 | tile_route_3 |
| top cells (own logic) | 54,000 (1.5 x 36,000) | 51,114 (55,740 with ABC's fanout buffers) | synthesis of 9f26079 |
| tile static IR drop | 0.5% | 0.40% VDD, 0.41% VSS | tile_route_3 |
| tile port-register skew | 47.05 ps | 34.4 ps | tile_route_3 |
| tile clock-tree slew at TT | 60 ps | 48.7 ps (`make clock-tree-tile`) | tile_route_3 |
| tile Vt mix (SLVT, RVT) | at most 28%, at least 30% | 15.2%, 77.5% before recovery; 12.4%, 83.3% after | tile_route_3 |
| tile TT leakage | reported | 79.3 uW before recovery, 67.5 uW after | tile_route_3 |
| tile DRC, LVS | clean | clean | tile_route_3 |
| tile scan shift | every chain | 4 chains of 1,162 and 1,163 flops pass | `make scan-shift-tile` on tile_route_3 |
| top placed WNS | no worse than -47 ps | -103.5 ps with ideal clocks and no setup repair, **over**; -50.7 ps after the tree's repair, -6.9 ps after global route | top_place_2, top_cts_3 |
| top hold after the tree | met at SS and FF | met in func and shift | top_cts_3 |
| top clock-pin slew at TT | 60 ps | 45.2 ps after the tree (placement parasitics) | top_cts_3 |
| top global route | no overflow | 0 overflowed gcells | top_cts_3 |
| top sign-off | SIGNOFF PASS | not passed: setup, hold, port-register skew, slew, IR drop and the RTL comparison miss (below) | top_route_1 |
| core clock, top | 941 ps at SS, hold at SS and FF | setup -45.4 ps (63 endpoints), hold -8.8 ps at FF (43 endpoints), **over** (sign-off) | top_route_1 |
| top flat timing | met at SS and FF, func and shift | **fails** (`make flat-timing`): func setup -45.4 ps at SS as in sign-off, hold -21.9 ps at FF into the spine stages; in shift `scan_en` reaches the tiles' clock gates about 5.5 ns after its port | top_route_1 |
| top port-register skew | 47.05 ps | 81.2 ps at SS, **over** | top_route_1 |
| top clock-tree slew at TT | 60 ps | 52.2 ps (`make clock-tree-top`) | top_route_1 |
| top static IR drop | 2.5% | 3.64% VDD, 3.06% VSS, **over** | top_route_1 |
| top LVS, routing | clean | clean (routing after the stale pending row was removed) | top_route_1 |
| top DRC | clean | pass (sign-off's deck on 427 of the die's 2,132 windows, the SRAMs as LEF pins) | top_route_1 |
| top scan shift | every chain | 20 chains, 81,611 scan flops, pass (`make scan-shift-top`) | top_route_1 |
| top Vt mix (SLVT, RVT) | at most 28%, at least 30% | 10.3%, 78.0% before recovery | top_route_1 |
| top TT leakage | reported | 1.25 mW for the whole block with the tiles and SRAMs by their Liberty views, before recovery | top_route_1 |

## Status

The tile is signed off: `signoff run signoff/srq_tile.toml` gives SIGNOFF
PASS on the routed, Vt-recovered tile of tile_route_3, and the project's
clock-tree and scan-shift scripts pass on it.

The top is routed to GDS with its hand-off views, but not signed off. Its
RTL is frozen at commit 9f26079 (see the specification). On the final
database of top_route_1 the flow's own report reads setup -45.4 ps at SS and
hold -8.8 ps at FF. `signoff run signoff/srq_top.toml` passes the
bench, gate-level simulation, mutants, coverage, size, equivalence of the
final to the synthesized netlist, crossings, placement, routing and LVS, and
fails on slack, port-register skew, slew, IR drop and the comparison of the
final netlist with the RTL (`runs/signoff_srq_top.txt`). DRC, levels and
goals pass. Its record check fails because no run has been made with
`--record` yet.

Closed: the specification and its reviews, the reference model, the RTL of
both levels and its freeze, both testbenches (passing, with coverage and
mutants in CI), both levels' flows to GDS and hand-off views, the top's
size, and the scripts for scan shift, flat timing and clock-tree slew, each
run on the final netlists of both levels (`make scan-shift-top` passes on all
20 chains, 81,611 scan flops; `make clock-tree-top` reads 52.2 ps at TT).

Open, with their rows in `signoff/pending`:

- Top timing (`srq_top:slack`): setup -45.4 ps at SS, in the core register
  file's decay field and AHB read data, the E-step's decay registers and the
  M-step's determinant, and -39.9 ps at a north tile's LLR outputs; hold
  -8.8 ps at FF at the write pins of one statistics SRAM. The scripted ECO
  stage on the routed database (`make srq_top-eco`, `flow/srq_top/eco.tcl`)
  is written. In its first run, repair against the routed parasitics
  reached +4.9 ps of setup and +8.3 ps of hold by its own estimate, short
  of its 10 ps margins. The run was stopped in detailed route at this
  landing, so it has no routed or signed-off result yet.
- Port-register skew (`srq_top:clocks`): 81.2 ps at SS against 47.05, at
  the east spine stage of row 1.
- Slew (`srq_top:electrical`): 401 ps against 320 at SS on the enable of one
  E-step clock gate.
- IR drop (`srq_top:ir`): 3.64% VDD and 3.06% VSS against 2.5%, worst at a
  statistics SRAM, with one bump every other M9 strap of each rail and
  every 50 um, each taken as a 16 um pad. The SRAMs' supply path through
  their macro grid has not been looked at yet.
- Flat timing (`flat-timing`): beyond the sign-off misses, hold at FF from
  the tiles' shot outputs into the spine stages misses by 21.9 ps, which the
  tile's Liberty view hides, and in shift `scan_en` takes about 5.5 ns to
  the tiles' clock-gate enables (setup -3,274 ps against half the 5 ns
  period). The flow leaves the enable tree out of setup repair, and the
  tile's view carries no `scan_en` timing, so only the flat run sees it.
- The north tiles are clocked 137 to 144 ps after the top registers that
  they talk to (run top_cts_3), since a buffer chain from the south root
  cannot reach them earlier. Timing repair takes this up, but it costs hold
  buffers and setup margin at their ports.
- RTL comparison (`srq_top:rtl`): sign-off matches the final netlist's
  registers to the RTL's by name, and synthesis renamed or merged 827 of
  them. 254 matched registers are reported as differing and 25 as
  undecided. The cause is not shown yet. The final netlist is proved equal
  to the synthesized one, and the bench passes on both netlists. Keeping the
  flops' names through synthesis needs the top synthesized and laid out
  again.
- Placed timing: with ideal clocks and before any setup repair the placed
  top reads -103.5 ps, over the -47 ps bound. The tree's repair brings it
  to -50.7 ps and global route to -6.9 ps.

Known gaps:

- `make signoff` has not yet run as one command. Its parts ran one by one
  on the files of tile_route_3 and top_route_1: both sign-off runs,
  `scan-shift-tile`, `scan-shift-top`, `flat-timing`, `clock-tree-tile` and
  `clock-tree-top`.

- One mutant survives at the top (`srq_shot_buffer.sv`, the seen bit that
  gates `shot_valid` stuck at 1). It changes only unseen shot records, which
  the E-step multiplies by zero, so no top output shows it. The tile
  testbench catches it, and the top's bars pass with it.
- The top bench sees only the ports. Its overrun sweep finds the one-cycle
  boundary between a refresh's end and an accepted round end and checks
  both sides, but cannot show that the boundary is the last beat's own
  cycle.
- The top's synthesized netlist is written without ABC's fanout buffers,
  which placement removed before anyway. With them it would be 55,740
  cells, over the limit.
- The stages of top_place_2 to top_route_1 were run from synthesis done
  before two constraint changes that bind only once the tree exists (the
  reset bounds and the func budget of the scan outputs), with make's `-o`
  for the earlier stamps. A clean build runs them all from the committed
  files.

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
| `make srq_top-eco` | the routed top repaired and routed again as the eco variant (not yet run to the end) |
| `make srq_top-final srq_top-views` | `srq_top` to GDS and its hand-off views, by the stages `srq_top-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route` and `-final` |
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
