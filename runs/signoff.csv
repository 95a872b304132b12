name,figure,value
sce_part,bench_hop_latency_cycles,114
sce_part,bench_hop_latency_spread_cycles,0
sce_part,bench_tone_load_pct,94.68
sce_part,bench_traffic_end_ns,63494.2
sce_part,bench_traffic_start_ns,13244.5
sce_part,cell_area_um2,5648.71
sce_part,core_area_um2,26254.2
sce_part,die_area_um2,27755.9
sce_part,excepted_endpoints,0
sce_part,exceptions,4
sce_part,hold_slack_ns,0.013916
sce_part,period_ns,0.9042
sce_part,power_mw,59.907
sce_part,setup_slack_ns,0.017541
sce_part,synth_cells,37422
sce_part,timed_endpoints,20972
sce_part,wire_length_um,230382
sce_part_eco,bench_hop_latency_cycles,114
sce_part_eco,bench_hop_latency_spread_cycles,0
sce_part_eco,bench_tone_load_pct,94.68
sce_part_eco,bench_traffic_end_ns,63494.2
sce_part_eco,bench_traffic_start_ns,13244.5
sce_part_eco,cell_area_um2,5653.45
sce_part_eco,core_area_um2,26254.2
sce_part_eco,die_area_um2,27755.9
sce_part_eco,eco_changed_pct,0.336667
sce_part_eco,excepted_endpoints,0
sce_part_eco,exceptions,4
sce_part_eco,hold_slack_ns,0.008186
sce_part_eco,period_ns,0.9042
sce_part_eco,power_mw,60.0437
sce_part_eco,setup_slack_ns,0.013765
sce_part_eco,synth_cells,37422
sce_part_eco,timed_endpoints,20972
sce_part_eco,wire_length_um,229561
sce_top,bench_hop_latency_cycles,114
sce_top,bench_hop_latency_spread_cycles,0
sce_top,bench_tone_load_pct,94.68
sce_top,bench_traffic_end_ns,63494.2
sce_top,bench_traffic_start_ns,13244.5
sce_top,cell_area_um2,2828.21
sce_top,core_area_um2,138941
sce_top,die_area_um2,142379
sce_top,excepted_endpoints,378
sce_top,exceptions,16
sce_top,hold_slack_ns,0.007638
sce_top,max_delays_ns,10.9042
sce_top,period_ns,0.9042
sce_top,power_mw,262.464
sce_top,setup_slack_ns,0.042771
sce_top,synth_cells,10413
sce_top,timed_endpoints,20031
sce_top,wire_length_um,267929
sce_top_eco,bench_hop_latency_cycles,114
sce_top_eco,bench_hop_latency_spread_cycles,0
sce_top_eco,bench_tone_load_pct,94.68
sce_top_eco,bench_traffic_end_ns,63494.2
sce_top_eco,bench_traffic_start_ns,13244.5
sce_top_eco,cell_area_um2,2836.74
sce_top_eco,core_area_um2,138941
sce_top_eco,die_area_um2,142379
sce_top_eco,eco_changed_pct,1.18395
sce_top_eco,excepted_endpoints,378
sce_top_eco,exceptions,16
sce_top_eco,hold_slack_ns,0.009939
sce_top_eco,max_delays_ns,10.9042
sce_top_eco,period_ns,0.9042
sce_top_eco,power_mw,263.144
sce_top_eco,setup_slack_ns,0.033844
sce_top_eco,synth_cells,10413
sce_top_eco,timed_endpoints,20031
sce_top_eco,wire_length_um,268171
