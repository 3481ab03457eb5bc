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
The runs are described in `runs/`. The flow changes after commit 36286a4
have not run through `make signoff`; the Status section gives their probe
figures.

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
| tile die area (goal) | at most 8,931 um2 | 8,930 um2 (94.5 um square, from the outline; not yet read by sign-off) | tile_route_3 |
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
| top die area (goal) | at most 207,800 um2 | 207,771 um2 (253.8 x 818.64 um, from the outline; not yet read by sign-off) | top_route_3 |
| top Vt mix (SLVT, RVT) | at most 28%, at least 30% | 9.2%, 79.2% after the ECO, no recovery | top_route_3 |

## Status

The tile is signed off: `make signoff` gave SIGNOFF PASS on the routed,
Vt-recovered tile of tile_route_3, and the project's clock-tree and
scan-shift scripts pass on it. That tile predates the pin plan in bit order
(commit 0396869), so the floorplan check now finds its buses out of order;
the next `make signoff` builds it again.

The top's last `make signoff` run is top_route_3: 25 of its sign-off checks
pass, hold, one slew and the RTL comparison do not, and flat timing fails
(`runs/top_route_3.rst`). The flow has since been changed at the cause of
each miss, as below. None of these changes has run through `make signoff`
yet. Their figures come from probes on top_route_3's database and from a
tile built on its own, and each names its run record.

- Flow against sign-off: on one database the flow's ECO session read IQ
  hold at FF 48.6 ps better than sign-off, because its SDC chose the port
  budgets' reference register before any parasitics were read. The ECO now
  reads the SPEF first and agrees with sign-off within 0.6 ps (setup +10.62
  ps at SS, hold -15.90 ps at SS and -16.58 ps at FF, against +10.6, -15.9
  and -17.2). The estimate before the route stays up to 39 ps optimistic for
  the north tiles' IQ hold at FF, which the ECO repairs
  (`runs/top_correlation_1.rst`).
- ECO with buffers: the ECO stage (`flow/srq_top/eco.tcl`,
  `eco_route.tcl`) repairs slew and hold with buffers and delay cells on the
  routed top and routes every signal net again along its global routes,
  since an incremental route stopped three times on DRT-1231. On a copy
  of top_route_3, sign-off read hold met at every corner and mode after it.
  That first run missed setup by 45.8 ps at SS and slew on 15 pins, both
  through delay cells that its slew repair took as wire repeaters, since the
  session had not set the flow's list of barred cells; the stage now sets
  it and swaps threshold voltages again after its route, which took the
  first run's setup from -45.8 to +10.7 ps by the flow's reading. The run
  with those fixes routed clean and then stopped on a script fault before
  writing its database, and was not run again (`runs/top_eco_2.rst`).
- Scan enable in shift: the hold exceptions for a transition that the two
  clocks' budgets do not allow are now in the constraints that the flow and
  flat timing both read. With sign-off's extraction and the tile's views,
  `scan_en` reaches the top's clock-gate test enables with +275.8 ps of
  hold at SS and +171.4 ps at FF in shift (-223.5 ps before).
- Tile views: `write_views.tcl` writes its own arcs (derated checks over
  clock and data slew, earliest and latest output arcs, a 320 ps slew
  limit). `make flat-timing` now holds every tile pin's slack through the
  views to flat timing within 2 ps: on top_route_3 the old views read up to
  244.1 ps better than flat, and views written from the same tile by the
  new writer at most 1.37 ps better. Flat timing itself still fails there
  (func setup -28.2 ps at SS on a 680 ps slew into `round_end_discard`,
  hold -27.45 ps at FF).
- RTL comparison: synthesis keeps the RTL's register names. On a probe
  build, sign-off's rtl check found 31 RTL registers without a partner (828
  on top_route_3) and 169 differing next states (1,052), all downstream of
  registers whose next state is a constant that synthesis ties off.
- Tile pins in bit order by query, held by the floorplan check. A tile
  built on its own with them (tile_route_4, four threads) read -3.38 ps of
  setup inside the tile; the final stage's new threshold-voltage swaps took
  it to +15.0 ps (`runs/tile_route_4.rst`).
- Slew: placement's own repair gets the later stages' 20% slew margin.
- The flow's own hold margins are removed, since their cause, optimistic
  tile views, is fixed in the views.
- `.ci/run` counts the steps that ran and passed.

Open, with their rows in `signoff/pending`: top hold (`srq_top:slack`),
slew (`srq_top:electrical`), the RTL comparison (`srq_top:rtl`) and flat
timing (`flat-timing`), each until a `make signoff` run shows it closed.
The RTL comparison's 169 points come from the RTL's power-up X on registers
that synthesis ties to 1, and will stay open unless the RTL changes.

Known gaps:

- `make signoff` ran in two invocations: the first built the top from
  synthesis and stopped in the ECO stage on a fault of its script; the
  second, after the fix, found the earlier stages current by their content
  keys and ran the ECO, views and checks. The tile's stages were current by
  their keys and were not rebuilt; their keys had been rewritten during
  this work with no change to the tile's committed inputs, and its stamps
  were renewed by hand.
- The ECO stage routes every signal net again (about 40 minutes and 34 GB
  on twelve threads), so it is as heavy as the route stage.
- The tile's own constraints drive its inputs with a BUFx4, while its views
  let the top bring up to 320 ps of slew to a pin. Flat timing and the
  views then read the tile's input paths at the slew that the top delivers.
- Flat timing in shift with the new `scan_en` exceptions has not yet run in
  full; the figures above come from the top timed with the tile's views.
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
| `make srq_top-eco` | ECO on the routed top (threshold-voltage swaps, slew and hold repair with buffers and delay cells, a new route along the global routes, swaps again), then its final report and GDS as the eco variant, the hand-off |
| `make srq_top-final srq_top-views` | `srq_top` to GDS and its hand-off views, by the stages `srq_top-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route` and `-final` |
| `make fourstate` | four-state reset simulations of both levels (Icarus) |
| `make model-test` | the reference model's self-test |
| `make scan-shift-tile`, `scan-shift-top` | a random pattern shifted through every scan chain of the final netlists |
| `make flat-timing` | the top flat in OpenSTA at SS and FF, func and shift, with each tile copy's own SPEF |
| `make clock-tree-tile`, `clock-tree-top` | slew at every clock-tree pin, insertion delay and skew at WC, TC and BC |
| `make signoff` | rebuilds both levels to GDS, ECO and views, runs `signoff --record` on both and every check above (three at a time), and fails unless all pass; it takes about four hours, the ECO's route included, and runs outside CI. `SRQ_TOP_THREADS` and `SRQ_TOP_CPUS` set the top flow's threads and CPUs (top_route_3: 12 on 0-11), `CHECK_CPUS` the checks' |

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
