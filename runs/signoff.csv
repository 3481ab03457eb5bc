name,figure,value
srq_tile,bench_latency_cycles,13
srq_tile,bench_points_per_cycle,1
srq_tile,cell_area_um2,5480.88
srq_tile,core_area_um2,8526.68
srq_tile,die_area_um2,8930.25
srq_tile,excepted_endpoints,0
srq_tile,exceptions,1
srq_tile,hold_slack_ns,0.011088
srq_tile,period_ns,0.941
srq_tile,power_mw,20.2018
srq_tile,setup_slack_ns,0.008742
srq_tile,synth_cells,34391
srq_tile,tile_points_per_ns,1.0627
srq_tile,timed_endpoints,18826
srq_tile,wire_length_um,123402
