Runs tile_route_12 and top_route_12: release 1.1 from an empty build folder
==========================================================================

Both levels of release 1.1 were built again at commit b0f6789 from an empty
build folder, the tile first and the top on its views, and the checks ran
on the results in the same folder. The tools are OpenROAD 26Q2, Yosys
0.69+post and signoff 1.6d.

Against top_route_11 (0ac431b), the changes are these:

- the ECO's clock-pin step (``flow/srq_top/eco_clocks.tcl``): a setup delay
  aims 10 ps past the margin within its room, and where the capture side
  has no room the launching registers of the worst paths move earlier one
  at a time, up to four, while the endpoint is short;
- the shift constraints: with ``scan_en`` free, its cross-clock pairs have
  no setup check, as they already had no hold check, so the AHB crossing's
  bound no longer takes the enable's fabric budget into the SE pins of the
  held request registers (``constraints/srq_top.shift.sdc``); the flow
  does not read the shift constraints;
- flat timing's port-arcs session leaves out inputs that drive no cell, as
  the view writer does (``scripts/flat_timing.tcl``).

The tile's inputs and the top's up to its ECO stage are those of
top_route_11 and tile_route_11, and both runs repeated them exactly at the
same thread counts, as the figures below show.

tile_route_12
-------------

``make tile-final tile-views`` on eight threads (CPUs 0 to 7), 16:42 to
17:31 (49 min). Every sign-off figure equals tile_route_11's. The checks
ran on CPUs 12 to 14 beside the top's run (``make signoff-tile
scan-shift-tile clock-tree-tile tile-vt-mix fourstate``, then ``signoff
run signoff/srq_tile.toml --release``)::

  SIGNOFF PASS srq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
  figures: synth_cells=34940 die_area_um2=8930.2 cell_area_um2=5510.7 power_mw=20.155 setup_slack_ns=0.015001 hold_slack_ns=0.007425
  SCAN SHIFT PASS srq_tile (34 s)
  CLOCK TREE PASS srq_tile        (TC func: worst slew 43.9 ps, limit 60)
  PASS srq_tile after recovery: SLVT 10.83% (at most 28%), RVT 85.48% (at least 30%)
  FOURSTATE PASS srq_tile
  FOURSTATE PASS srq_top
  SIGNOFF PASS srq_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels   (--release)

Output of the release run: ``runs/signoff_srq_tile_release_1.1.txt``
(unchanged: the same figures).

top_route_12
------------

``make srq_top-synth`` through ``srq_top-views`` on twelve threads (CPUs
0 to 11), 17:31 to 21:15; the ECO stage ended at 20:54.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Stage (flow's reading)
     - top_route_12
     - top_route_11
   * - placement, ideal clocks
     - setup +0.16 ps (32.0 min)
     - +0.16 ps (30.1 min)
   * - clock tree, after repair
     - setup -40.29 ps, hold +5.17 ps (17.3 min)
     - -40.29 ps, +5.17 ps
   * - global route, after repair
     - 371 hold buffers, overflow 0 (13.7 min)
     - 371 hold buffers, overflow 0
   * - route
     - 46.5 min, peak 35.4 GB, 0 violations
     - 48.4 min, 35.4 GB, 0 violations
   * - final, before the ECO
     - setup -52.00 ps, hold -13.33 ps
     - -52.00 ps, -13.33 ps
   * - ECO swaps
     - setup -26.57 ps
     - -26.6 ps
   * - ECO clock-pin step
     - 26 registers, 33 buffers, setup -4.62 ps
     - 19 registers, 21 buffers, -4.62 ps
   * - ECO hold repair to 15 ps
     - 54 hold buffers, hold +12.48 ps; 1,634 cells added
     - 58 hold buffers, +12.48 ps
   * - ECO route
     - every signal net, 41.5 min, 0 violations
     - 52 min
   * - swaps after the ECO route
     - 65 cells faster, setup +5.74 ps, hold +8.35 ps
     - 78 cells, -0.67 ps, +11.59 ps
   * - Vt recovery
     - undone by its guard (setup +5.5 ps after it against +5.7 before);
       SLVT 10.92%, RVT 76.90%, TT leakage 1.2693 mW of which 1.1601 mW
       in the macros
     - kept, -0.67 ps

The clock-pin step now gave ``moment_full10[42]`` the buffer that
top_route_11 had refused::

  1 clock buffers at update_seq.mstep.moment_full10[42]$_DFF_P_/CLK: clock +16.0 ps, setup 3.9 to 16.3 ps (launch room 269.9, hold room 49.2 ps)

The worst endpoint after the step, ``update_seq.stats_update.decayed4[394]``
at -4.62 ps on the old extraction (one buffer, +25.6 ps, in 37.1 ps of hold
room), is the same as in top_route_11 and met after the ECO route.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``make handoff``
     - HANDOFF PASS at both levels
   * - ``make scan-shift-top``
     - SCAN SHIFT PASS, 20 chains (206 s), each in the tile order of
       ``tests/cases/scan_order_top.txt``
   * - ``make scan-order-fault-top``
     - passes: with the order of release 1.0 the script refuses chains 4 to
       7 and 12 to 15 (``SCAN SHIFT FAIL srq_top``)
   * - ``make clock-tree-top``
     - CLOCK TREE PASS
   * - ``make flat-timing``
     - FLAT TIMING PASS: func and shift at SS and FF, the tile's views
       against flat timing, the top's views against flat timing at SS, TT
       and FF, and ``scan_en`` into every SE pin (below)
   * - ``make signoff-top``
     - SIGNOFF PASS, 30 checks (after ``signoff/pending`` lost its slack
       row: the first run failed only on that row, since nothing failed
       under it)
   * - ``signoff run signoff/srq_top.toml --release``
     - SIGNOFF PASS, 31 checks (the release bars; CPUs 0 to 14, 33 min);
       output ``signoff_srq_top_release_1.1.txt``

Flat timing (``make flat-timing``, three sessions at a time on CPUs 0 to
14, 36 min, run alone: two earlier starts beside sign-off were stopped when
memory ran short)::

  corner mode     setup WS    setup TNS    hold WS     hold TNS unannotated   time  result
  SS     func         5.74         0.00      22.00         0.00           0   399s  PASS
  SS     shift      185.43         0.00      22.00         0.00           0   410s  PASS
  FF     func       244.69         0.00       8.35         0.00           0   400s  PASS
  FF     shift      611.51         0.00       8.35         0.00           0   395s  PASS

In shift, with the SE pins free, ``scan_en`` is timed into all 7,982 SE
pins of the top's flops and 74,400 of the tiles'::

  SS shift scan_en into the SE pins of the top's own flops: setup 1493.40 ps at g_column[0].g_row[7].stage.shot_data_out[1]$_DFF_P_/SE, hold 78.97 ps at update_seq.record[6]$_DFF_P_/SE, 7982 of 7982 pins timed
  SS shift scan_en into the SE pins of the blocks' flops: setup 185.43 ps at g_column[1].g_row[7].tile/g_lane[0].lane.v_low_i_r3[15]$_DFF_P_/SE, hold 272.13 ps at g_column[1].g_row[1].tile/g_lane[1].lane.vt_r4[16]$_DFF_P_/SE, 74400 of 74400 pins timed
  FF shift scan_en into the SE pins of the top's own flops: setup 1805.70 ps at g_column[0].g_row[7].stage.shot_data_out[1]$_DFF_P_/SE, hold 65.20 ps at g_column[1].g_row[0].stage.upd_qubit_out[1]$_DFF_P_/SE, 7982 of 7982 pins timed
  FF shift scan_en into the SE pins of the blocks' flops: setup 1051.00 ps at g_column[1].g_row[7].tile/g_lane[0].lane.v_low_i_r3[15]$_DFF_P_/SE, hold 155.85 ps at g_column[1].g_row[1].tile/g_lane[1].lane.vt_r4[16]$_DFF_P_/SE, 74400 of 74400 pins timed

The tile's views against flat timing at the tile pins (failing above
2.0 ps)::

  corner mode    pins worst pin                                    check     views      flat views-flat  result
  SS     func    2704 g_column[0].g_row[3].tile/upd_qubit[0]       setup    223.32    222.33       0.99  PASS
  SS     shift   2720 g_column[0].g_row[3].tile/upd_qubit[0]       setup   4282.32   4281.33       0.99  PASS
  FF     func    2704 g_column[1].g_row[4].tile/scan_out[3]        setup    376.10    375.49       0.61  PASS
  FF     shift   2720 g_column[1].g_row[4].tile/scan_out[3]        setup   1953.93   1953.32       0.61  PASS

The top's views against flat timing, each port's arcs of both clocks at
the views' grid points (failing where a view reads more than 1.0 ps
better; a negative figure reads worse)::

  corner   arcs ports worst arc                                                      better  result
  SS      12112   757 scan_en setup fall of core_clk                                  -1.78  PASS
  TT      12112   757 scan_in[18] setup fall of core_clk                              -2.00  PASS
  FF      12112   757 scan_in[18] setup fall of core_clk                              -2.00  PASS

Sign-off (``make signoff-top``, CPUs 0 to 14, 33 min) reads the same setup
and hold as flat timing::

  PASS  slack        36 of 36 items passed, 321 s
  PASS  ir           2 of 2 items passed, 833 s        (VDD 2.32%, VSS 1.90%, at most 2.5%)
  PASS  clocks       16 of 16 items passed, 1014 s     (slew 54.11 ps at TT; core_clk port skew 33.5 ps at SS)
  PASS  drc          3 of 3 items passed, 1973 s       (427 of 2132 windows)
  figures: synth_cells=52493 die_area_um2=2.0777e+05 cell_area_um2=9594.7 power_mw=408.44 setup_slack_ns=0.005736 hold_slack_ns=0.008348 points_per_ns=17.003 bench_refresh_cycles=955
  SIGNOFF PASS srq_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

Output: ``signoff_srq_top_1.1.txt``; figures in ``signoff.csv``.

Figures for integration
-----------------------

From ``make scan-shift-top`` and sign-off's clocks and slack checks on
top_route_12:

- Scan chains: 0 to 15 hold 4,648 or 4,652 flops each (even chains 4,648,
  odd 4,652), the tiles' chains included; 16, 17 and 18 hold 2,585 flops
  each and 19 holds 227, all of the top's own flops.
- Mean clock arrival at the port registers (func): ``core_clk`` 790.5 ps at
  SS, 582.4 ps at TT, 463.9 ps at FF; ``fabric_clk`` 219.6, 160.8 and
  127.9 ps. The widest spread from the mean is 33.5 ps (``core_clk``, SS,
  at most 47.05) and 5.6 ps (``fabric_clk``, at most 200).
- Pulse-width slack (func): 306.6 ps at SS (``core_regs.held_address[1]``),
  378.0 ps at TT and 400.3 ps at FF; in shift 2,336 ps at SS.

Files: ``srq_top_route_12.png`` is the routed top.
