name,figure,value
hsb,bench_read_latency_cycles,6
hsb,bench_sustained_rate_permille,998
hsb,cell_area_um2,1.50485e+06
hsb,core_area_um2,3.51029e+06
hsb,die_area_um2,3.59362e+06
hsb,excepted_endpoints,9454
hsb,exceptions,13
hsb,hold_slack_ns,0.129443
hsb,max_delays_ns,73.695
hsb,period_ns,8.695
hsb,power_mw,116.947
hsb,setup_slack_ns,0.374958
hsb,synth_cells,71879
hsb,timed_endpoints,59385
hsb,wire_length_um,6.96904e+06
hsb_b10,bench_read_latency_cycles,7
hsb_b10,bench_sustained_rate_permille,999
hsb_b10,cell_area_um2,1.78332e+06
hsb_b10,core_area_um2,4.27416e+06
hsb_b10,die_area_um2,4.36606e+06
hsb_b10,excepted_endpoints,12058
hsb_b10,exceptions,13
hsb_b10,hold_slack_ns,0.051134
hsb_b10,max_delays_ns,73.333
hsb_b10,period_ns,8.333
hsb_b10,power_mw,135.162
hsb_b10,setup_slack_ns,0.104429
hsb_b10,synth_cells,86766
hsb_b10,timed_endpoints,71764
hsb_b10,wire_length_um,9.15567e+06
hsb_b10_lp,bench_read_latency_cycles,7
hsb_b10_lp,bench_sustained_rate_permille,999
hsb_b10_lp,cell_area_um2,1.67792e+06
hsb_b10_lp,core_area_um2,4.27416e+06
hsb_b10_lp,die_area_um2,4.36606e+06
hsb_b10_lp,excepted_endpoints,12060
hsb_b10_lp,exceptions,13
hsb_b10_lp,hold_slack_ns,0.045452
hsb_b10_lp,max_delays_ns,73.333
hsb_b10_lp,period_ns,8.333
hsb_b10_lp,power_mw,108.142
hsb_b10_lp,setup_slack_ns,0.093279
hsb_b10_lp,synth_cells,68009
hsb_b10_lp,timed_endpoints,74855
hsb_b10_lp,wire_length_um,8.58258e+06
hsb_b10_s2,bench_read_latency_cycles,7
hsb_b10_s2,bench_sustained_rate_permille,999
hsb_b10_s2,cell_area_um2,1.69429e+06
hsb_b10_s2,core_area_um2,4.05001e+06
hsb_b10_s2,die_area_um2,4.13969e+06
hsb_b10_s2,excepted_endpoints,12060
hsb_b10_s2,exceptions,13
hsb_b10_s2,hold_slack_ns,0.06361
hsb_b10_s2,max_delays_ns,73.333
hsb_b10_s2,period_ns,8.333
hsb_b10_s2,power_mw,109.684
hsb_b10_s2,setup_slack_ns,0.129289
hsb_b10_s2,synth_cells,68249
hsb_b10_s2,timed_endpoints,74855
hsb_b10_s2,wire_length_um,8.79548e+06
hsb_eco,bench_read_latency_cycles,6
hsb_eco,bench_sustained_rate_permille,998
hsb_eco,cell_area_um2,1.50489e+06
hsb_eco,core_area_um2,3.51029e+06
hsb_eco,die_area_um2,3.59362e+06
hsb_eco,eco_instances_changed,5
hsb_eco,excepted_endpoints,9454
hsb_eco,exceptions,13
hsb_eco,hold_slack_ns,0.129443
hsb_eco,max_delays_ns,73.333
hsb_eco,period_ns,8.333
hsb_eco,power_mw,122.783
hsb_eco,setup_slack_ns,0.22505
hsb_eco,synth_cells,71879
hsb_eco,timed_endpoints,59385
hsb_eco,wire_length_um,6.96798e+06
hsb_feco,bench_read_latency_cycles,6
hsb_feco,bench_sustained_rate_permille,998
hsb_feco,cell_area_um2,1.40237e+06
hsb_feco,core_area_um2,3.51029e+06
hsb_feco,die_area_um2,3.59362e+06
hsb_feco,eco_instances_changed,64
hsb_feco,excepted_endpoints,9296
hsb_feco,exceptions,13
hsb_feco,hold_slack_ns,0.135544
hsb_feco,max_delays_ns,73.333
hsb_feco,period_ns,8.333
hsb_feco,power_mw,115.244
hsb_feco,setup_slack_ns,0.235167
hsb_feco,synth_cells,68624
hsb_feco,timed_endpoints,56210
hsb_feco,wire_length_um,6.13129e+06
