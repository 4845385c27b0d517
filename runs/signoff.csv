name,figure,value
chu,bench_cycles,17105
chu,bench_one_tile_pairs_per_cycle,0.5
chu,bench_refined_pairs_per_cycle,2.6646
chu,bench_short_list_pairs_per_cycle_c4,0.715
chu,bench_short_list_pairs_per_cycle_c5,0.889
chu,bench_short_list_pairs_per_cycle_c6,1.067
chu,bench_short_list_pairs_per_cycle_c7,1.224
chu,bench_short_list_pairs_per_cycle_c8,1.407
chu,bench_short_list_pairs_per_cycle_c9,1.574
chu,bench_uncontended_latency_cycles,152
chu,bench_window_end_ns,11318.3
chu,bench_window_start_ns,928.3
chu,cell_area_um2,22320.8
chu,core_area_um2,216167
chu,die_area_um2,465072
chu,excepted_endpoints,508
chu,exceptions,14
chu,hold_slack_ns,0.007062
chu,max_delays_ns,10.714
chu,period_ns,0.714
chu,power_mw,1025.19
chu,setup_slack_ns,0.003471
chu,synth_cells,95541
chu,timed_endpoints,169443
chu,wire_length_um,3.24394e+06
chu_tile,bench_cycles,17105
chu_tile,bench_one_tile_pairs_per_cycle,0.5
chu_tile,bench_refined_pairs_per_cycle,2.6646
chu_tile,bench_short_list_pairs_per_cycle_c4,0.715
chu_tile,bench_short_list_pairs_per_cycle_c5,0.889
chu_tile,bench_short_list_pairs_per_cycle_c6,1.067
chu_tile,bench_short_list_pairs_per_cycle_c7,1.224
chu_tile,bench_short_list_pairs_per_cycle_c8,1.407
chu_tile,bench_short_list_pairs_per_cycle_c9,1.574
chu_tile,bench_uncontended_latency_cycles,152
chu_tile,bench_window_end_ns,11318.3
chu_tile,bench_window_start_ns,928.3
chu_tile,cell_area_um2,18074.5
chu_tile,core_area_um2,27169.4
chu_tile,die_area_um2,27923.6
chu_tile,excepted_endpoints,0
chu_tile,exceptions,6
chu_tile,hold_slack_ns,0.008119
chu_tile,period_ns,0.714
chu_tile,power_mw,99.2918
chu_tile,setup_slack_ns,0.018796
chu_tile,synth_cells,83710
chu_tile,timed_endpoints,168870
chu_tile,wire_length_um,401955
