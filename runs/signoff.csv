name,figure,value
qep,bench_latency_cycles,21
qep,bench_rows_per_cycle,1
qep,cell_area_um2,10110.3
qep,core_area_um2,32148.9
qep,die_area_um2,32148.9
qep,excepted_endpoints,6690
qep,exceptions,20
qep,hold_slack_ns,0.00817
qep,latency_spread_cycles,0
qep,max_delays_ns,6
qep,period_ns,1
qep,power_mw,156.98
qep,setup_slack_ns,0.034909
qep,synth_cells,52353
qep,timed_endpoints,58270
qep,wire_length_um,563541
