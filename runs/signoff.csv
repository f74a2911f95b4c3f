name,figure,value
dcs_part,bench_branch_cycles,42766
dcs_part,bench_branch_cycles_rate,42774
dcs_part,bench_branch_cycles_slow,42765
dcs_part,cell_area_um2,9466.71
dcs_part,core_area_um2,23842.1
dcs_part,die_area_um2,23984.9
dcs_part,excepted_endpoints,0
dcs_part,exceptions,2
dcs_part,hold_slack_ns,0.009072
dcs_part,period_ns,0.943
dcs_part,power_mw,75.2525
dcs_part,setup_slack_ns,0.010996
dcs_part,synth_cells,68287
dcs_part,timed_endpoints,31446
dcs_part,wire_length_um,403898
dcs_top,bench_branch_cycles,42766
dcs_top,bench_branch_cycles_rate,42774
dcs_top,bench_branch_cycles_slow,42765
dcs_top,cell_area_um2,6302.61
dcs_top,core_area_um2,273686
dcs_top,die_area_um2,274486
dcs_top,excepted_endpoints,986
dcs_top,exceptions,16
dcs_top,hold_slack_ns,0.0041
dcs_top,max_delays_ns,0.943
dcs_top,period_ns,0.943
dcs_top,power_mw,617.02
dcs_top,setup_slack_ns,0.008297
dcs_top,synth_cells,35823
dcs_top,timed_endpoints,22162
dcs_top,wire_length_um,868104
