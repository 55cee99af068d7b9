name,figure,value
psrt_part,bench_ids_per_cycle,3.99
psrt_part,bench_latency_cycles,8
psrt_part,bench_rule_ids_per_cycle,4
psrt_part,bench_turn_ids_per_cycle,3.2
psrt_part,cell_area_um2,5155.47
psrt_part,core_area_um2,9381.59
psrt_part,die_area_um2,9592.01
psrt_part,excepted_endpoints,0
psrt_part,exceptions,2
psrt_part,hold_slack_ns,0.020375
psrt_part,period_ns,1.25
psrt_part,power_mw,43.0638
psrt_part,setup_slack_ns,0.006738
psrt_part,synth_cells,38074
psrt_part,timed_endpoints,13768
psrt_part,wire_length_um,315988
psrt_top,bench_ids_per_cycle,3.99
psrt_top,bench_latency_cycles,8
psrt_top,bench_turn_ids_per_cycle,3.2
psrt_top,cell_area_um2,4151.87
psrt_top,core_area_um2,103537
psrt_top,die_area_um2,104263
psrt_top,excepted_endpoints,8
psrt_top,exceptions,8
psrt_top,hold_slack_ns,0.006633
psrt_top,max_delays_ns,1.25
psrt_top,period_ns,1.25
psrt_top,power_mw,353.475
psrt_top,setup_slack_ns,0.01313
psrt_top,synth_cells,26067
psrt_top,timed_endpoints,10182
psrt_top,wire_length_um,359925
psrt_top_eco,bench_ids_per_cycle,3.99
psrt_top_eco,bench_latency_cycles,8
psrt_top_eco,bench_turn_ids_per_cycle,3.2
psrt_top_eco,cell_area_um2,4177.67
psrt_top_eco,core_area_um2,103537
psrt_top_eco,die_area_um2,104263
psrt_top_eco,excepted_endpoints,8
psrt_top_eco,exceptions,8
psrt_top_eco,hold_slack_ns,0.006765
psrt_top_eco,max_delays_ns,1.25
psrt_top_eco,period_ns,1.25
psrt_top_eco,power_mw,353.634
psrt_top_eco,setup_slack_ns,-0.002264
psrt_top_eco,synth_cells,26067
psrt_top_eco,timed_endpoints,10182
psrt_top_eco,wire_length_um,371069
