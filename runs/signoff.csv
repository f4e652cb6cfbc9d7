name,figure,value
tosb,bench_bist_cycles,5645
tosb,bench_operand_latency_cycles,5
tosb,bench_peak_end_ns,3169
tosb,bench_peak_start_ns,117
tosb,bench_tile_cycles,140
tosb,cell_area_um2,7511.79
tosb,core_area_um2,35084.7
tosb,die_area_um2,35948.7
tosb,excepted_endpoints,1680
tosb,exceptions,20
tosb,hold_slack_ns,0.001876
tosb,max_delays_ns,39.382
tosb,period_ns,0.941
tosb,power_mw,68.4663
tosb,setup_slack_ns,0.002866
tosb,synth_cells,32749
tosb,timed_endpoints,102455
tosb,wire_length_um,418233
