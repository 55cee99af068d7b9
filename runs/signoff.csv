name,figure,value
psrt_part,bench_ids_per_cycle,3.99
psrt_part,bench_latency_cycles,8
psrt_part,bench_turn_ids_per_cycle,3.2
psrt_part,cell_area_um2,5137.47
psrt_part,core_area_um2,9381.59
psrt_part,die_area_um2,9592.01
psrt_part,excepted_endpoints,0
psrt_part,exceptions,2
psrt_part,hold_slack_ns,0.017572
psrt_part,period_ns,1.25
psrt_part,power_mw,42.9311
psrt_part,setup_slack_ns,-0.005612
psrt_part,synth_cells,38251
psrt_part,timed_endpoints,13648
psrt_part,wire_length_um,317562
