name,figure,value
dpd,bench_latency_a_cycles,10
dpd,bench_latency_b_cycles,10
dpd,bench_window_cycles,10240
dpd,cell_area_um2,12262.5
dpd,core_area_um2,30822.8
dpd,die_area_um2,32329.3
dpd,excepted_endpoints,2690
dpd,exceptions,19
dpd,hold_slack_ns,0.002285
dpd,latency_difference_cycles,0
dpd,max_delays_ns,14.166
dpd,period_ns,0.833333
dpd,power_mw,65.5073
dpd,setup_slack_ns,0.004285
dpd,synth_cells,91456
dpd,timed_endpoints,37676
dpd,wire_length_um,475888
