name,figure,value
ipte,bench_accept_to_accept_cycles,28
ipte,bench_accept_wait_cycles,180
ipte,bench_bist_cycles,2649
ipte,bench_flush_cycles_max,465
ipte,bench_hit_latency_cycles,10
ipte,bench_hit_latency_north_cycles,10
ipte,bench_hit_latency_south_cycles,10
ipte,bench_msgs_per_kcycle,1000
ipte,bench_pairs_msgs_per_kcycle,1000
ipte,bench_virus_from_ns,7641
ipte,bench_virus_to_ns,10641
ipte,cell_area_um2,11698.8
ipte,core_area_um2,384845
ipte,die_area_um2,387649
ipte,excepted_endpoints,366
ipte,exceptions,14
ipte,hold_slack_ns,-0.052838
ipte,max_delays_ns,1
ipte,period_ns,1
ipte,power_mw,403.851
ipte,setup_slack_ns,-0.259738
ipte,synth_cells,41028
ipte,timed_endpoints,73083
ipte,wire_length_um,1.9346e+06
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
