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
qep-1g2,bench_latency_cycles,21
qep-1g2,bench_rows_per_cycle,1
qep-1g2,cell_area_um2,10296.8
qep-1g2,core_area_um2,32148.9
qep-1g2,die_area_um2,32148.9
qep-1g2,excepted_endpoints,7012
qep-1g2,exceptions,20
qep-1g2,hold_slack_ns,0.00532
qep-1g2,latency_spread_cycles,0
qep-1g2,max_delays_ns,6.8273
qep-1g2,period_ns,0.8273
qep-1g2,power_mw,188.099
qep-1g2,setup_slack_ns,0.027964
qep-1g2,synth_cells,54430
qep-1g2,timed_endpoints,58658
qep-1g2,wire_length_um,578340
qep-b,bench_latency_cycles,21
qep-b,bench_rows_per_cycle,1
qep-b,cell_area_um2,10276.4
qep-b,core_area_um2,32147.9
qep-b,die_area_um2,32147.9
qep-b,excepted_endpoints,7012
qep-b,exceptions,20
qep-b,hold_slack_ns,0.009692
qep-b,latency_spread_cycles,0
qep-b,max_delays_ns,6
qep-b,period_ns,1
qep-b,power_mw,157.03
qep-b,setup_slack_ns,0.079162
qep-b,synth_cells,52862
qep-b,timed_endpoints,58658
qep-b,wire_length_um,586714
qep-b-eco2,bench_latency_cycles,21
qep-b-eco2,bench_rows_per_cycle,1
qep-b-eco2,cell_area_um2,10276.4
qep-b-eco2,core_area_um2,32147.9
qep-b-eco2,die_area_um2,32147.9
qep-b-eco2,excepted_endpoints,7016
qep-b-eco2,exceptions,20
qep-b-eco2,hold_slack_ns,0.009692
qep-b-eco2,latency_spread_cycles,0
qep-b-eco2,max_delays_ns,6
qep-b-eco2,period_ns,1
qep-b-eco2,power_mw,157.032
qep-b-eco2,setup_slack_ns,0.073994
qep-b-eco2,synth_cells,53094
qep-b-eco2,timed_endpoints,58666
qep-b-eco2,wire_length_um,587152
qep-eco1,bench_latency_cycles,21
qep-eco1,bench_rows_per_cycle,1
qep-eco1,cell_area_um2,10189.7
qep-eco1,core_area_um2,32148.9
qep-eco1,die_area_um2,32148.9
qep-eco1,excepted_endpoints,7012
qep-eco1,exceptions,20
qep-eco1,hold_slack_ns,0.007752
qep-eco1,latency_spread_cycles,0
qep-eco1,max_delays_ns,6
qep-eco1,period_ns,1
qep-eco1,power_mw,157.189
qep-eco1,setup_slack_ns,0.034362
qep-eco1,synth_cells,52862
qep-eco1,timed_endpoints,58658
qep-eco1,wire_length_um,570471
