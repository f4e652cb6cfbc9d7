name,figure,value
tosb,bench_bist_cycles,5645
tosb,bench_operand_latency_cycles,5
tosb,bench_peak_end_ns,3169
tosb,bench_peak_start_ns,117
tosb,bench_tile_cycles,140
tosb,cell_area_um2,7124.66
tosb,core_area_um2,35084.7
tosb,die_area_um2,35948.7
tosb,excepted_endpoints,1673
tosb,exceptions,20
tosb,hold_slack_ns,0.004468
tosb,max_delays_ns,39.382
tosb,period_ns,0.941
tosb,power_mw,67.5897
tosb,setup_slack_ns,0.016917
tosb,synth_cells,32776
tosb,timed_endpoints,102391
tosb,wire_length_um,413733
tosb_eco1,bench_bist_cycles,5645
tosb_eco1,bench_operand_latency_cycles,5
tosb_eco1,bench_peak_end_ns,3169
tosb_eco1,bench_peak_start_ns,117
tosb_eco1,bench_tile_cycles,140
tosb_eco1,cell_area_um2,7131.59
tosb_eco1,core_area_um2,35084.7
tosb_eco1,die_area_um2,35948.7
tosb_eco1,excepted_endpoints,1680
tosb_eco1,exceptions,20
tosb_eco1,hold_slack_ns,0.004472
tosb_eco1,max_delays_ns,39.382
tosb_eco1,period_ns,0.941
tosb_eco1,power_mw,67.6035
tosb_eco1,setup_slack_ns,0.018091
tosb_eco1,synth_cells,32242
tosb_eco1,timed_endpoints,102455
tosb_eco1,wire_length_um,414017
