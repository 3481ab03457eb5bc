name,figure,value
srq_tile,bench_latency_cycles,13
srq_tile,bench_points_per_cycle,1
srq_tile,cell_area_um2,5510.67
srq_tile,core_area_um2,8526.68
srq_tile,die_area_um2,8930.25
srq_tile,excepted_endpoints,0
srq_tile,exceptions,1
srq_tile,hold_slack_ns,0.007425
srq_tile,period_ns,0.941
srq_tile,power_mw,20.1548
srq_tile,setup_slack_ns,0.015001
srq_tile,synth_cells,34940
srq_tile,tile_points_per_ns,1.0627
srq_tile,timed_endpoints,18826
srq_tile,wire_length_um,124272
srq_top,bench_latency_cycles,13
srq_top,bench_points_per_cycle,16
srq_top,bench_refresh_cycles,955
srq_top,bench_steady_from_ns,13432.9
srq_top,bench_steady_to_ns,21816.7
srq_top,cell_area_um2,9594.66
srq_top,core_area_um2,207634
srq_top,die_area_um2,207771
srq_top,excepted_endpoints,656
srq_top,exceptions,13
srq_top,hold_slack_ns,0.008348
srq_top,max_delays_ns,3.83314
srq_top,period_ns,0.941
srq_top,points_per_ns,17.0032
srq_top,power_mw,408.44
srq_top,setup_slack_ns,0.005736
srq_top,synth_cells,52493
srq_top,timed_endpoints,37608
srq_top,wire_length_um,708661
