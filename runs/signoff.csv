name,figure,value
ipte_part,bench_accept_to_accept_cycles,28
ipte_part,bench_accept_wait_cycles,174
ipte_part,bench_bist_cycles,2619
ipte_part,bench_flush_cycles_max,490
ipte_part,bench_hit_latency_cycles,10
ipte_part,bench_hit_latency_north_cycles,10
ipte_part,bench_hit_latency_south_cycles,10
ipte_part,bench_msgs_per_kcycle,1000
ipte_part,bench_pairs_msgs_per_kcycle,1000
ipte_part,bench_virus_from_ns,7361
ipte_part,bench_virus_to_ns,10361
ipte_part,cell_area_um2,7876.07
ipte_part,core_area_um2,33322.9
ipte_part,die_area_um2,34117.2
ipte_part,excepted_endpoints,0
ipte_part,exceptions,2
ipte_part,hold_slack_ns,0.001226
ipte_part,period_ns,1
ipte_part,power_mw,45.0646
ipte_part,setup_slack_ns,0.00257
ipte_part,synth_cells,58346
ipte_part,timed_endpoints,31340
ipte_part,wire_length_um,520180
