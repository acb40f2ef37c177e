name,figure,value
ipte,bench_accept_to_accept_cycles,28
ipte,bench_accept_wait_cycles,139
ipte,bench_bist_cycles,2644
ipte,bench_fill_back_flush_cycles,180
ipte,bench_fill_back_settle_cycles,8603
ipte,bench_fill_back_stall_cycles,0
ipte,bench_flush_cycles_max,555
ipte,bench_hit_latency_cycles,10
ipte,bench_hit_latency_north_cycles,10
ipte,bench_hit_latency_south_cycles,10
ipte,bench_load_rescan_cycles,519
ipte,bench_msgs_per_kcycle,1000
ipte,bench_pairs_msgs_per_kcycle,1000
ipte,bench_virus_accept_gap_cycles,282
ipte,bench_virus_from_ns,9410
ipte,bench_virus_stall_cycles,0
ipte,bench_virus_to_ns,21410
ipte,cell_area_um2,12755.5
ipte,core_area_um2,375283
ipte,die_area_um2,378041
ipte,excepted_endpoints,366
ipte,exceptions,14
ipte,hold_slack_ns,-0.052265
ipte,max_delays_ns,1
ipte,period_ns,1
ipte,power_mw,420.642
ipte,setup_slack_ns,-0.138027
ipte,synth_cells,47874
ipte,timed_endpoints,73897
ipte,wire_length_um,1.96715e+06
ipte_part,bench_accept_to_accept_cycles,28
ipte_part,bench_accept_wait_cycles,139
ipte_part,bench_bist_cycles,2644
ipte_part,bench_fill_back_flush_cycles,180
ipte_part,bench_fill_back_settle_cycles,8603
ipte_part,bench_fill_back_stall_cycles,0
ipte_part,bench_flush_cycles_max,555
ipte_part,bench_hit_latency_cycles,10
ipte_part,bench_hit_latency_north_cycles,10
ipte_part,bench_hit_latency_south_cycles,10
ipte_part,bench_load_rescan_cycles,519
ipte_part,bench_msgs_per_kcycle,1000
ipte_part,bench_pairs_msgs_per_kcycle,1000
ipte_part,bench_virus_accept_gap_cycles,282
ipte_part,bench_virus_from_ns,9410
ipte_part,bench_virus_stall_cycles,0
ipte_part,bench_virus_to_ns,21410
ipte_part,cell_area_um2,8556.78
ipte_part,core_area_um2,33322.9
ipte_part,die_area_um2,34117.2
ipte_part,excepted_endpoints,0
ipte_part,exceptions,2
ipte_part,hold_slack_ns,0.006086
ipte_part,period_ns,1
ipte_part,power_mw,46.5237
ipte_part,setup_slack_ns,0.004195
ipte_part,synth_cells,61930
ipte_part,timed_endpoints,33706
ipte_part,wire_length_um,550906
