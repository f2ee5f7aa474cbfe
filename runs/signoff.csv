name,figure,value
hsb,bench_read_latency_cycles,6
hsb,bench_sustained_rate_permille,996
hsb,cell_area_um2,1.40048e+06
hsb,core_area_um2,3.51029e+06
hsb,die_area_um2,3.59362e+06
hsb,excepted_endpoints,9296
hsb,exceptions,13
hsb,hold_slack_ns,0.136818
hsb,max_delays_ns,73.695
hsb,period_ns,8.695
hsb,power_mw,109.645
hsb,setup_slack_ns,0.180531
hsb,synth_cells,68607
hsb,timed_endpoints,56210
hsb,wire_length_um,6.13213e+06
