name,figure,value
corr_part,bench_channel_samples_per_cycle,1
corr_part,bench_cycles,180846
corr_part,bench_feedthrough_cycles,4
corr_part,cell_area_um2,565619
corr_part,core_area_um2,1.01752e+06
corr_part,die_area_um2,1.03975e+06
corr_part,excepted_endpoints,0
corr_part,exceptions,2
corr_part,hold_slack_ns,0.074686
corr_part,period_ns,12.218
corr_part,power_mw,71.3552
corr_part,setup_slack_ns,0.178669
corr_part,synth_cells,40898
corr_part,timed_endpoints,44486
corr_part,wire_length_um,2.32724e+06
corr_top,bench_channel_samples_per_cycle,1
corr_top,bench_cycles,180846
corr_top,bench_feedthrough_cycles,4
corr_top,cell_area_um2,207724
corr_top,core_area_um2,6.85218e+06
corr_top,die_area_um2,6.97721e+06
corr_top,excepted_endpoints,8
corr_top,exceptions,6
corr_top,hold_slack_ns,0.066482
corr_top,max_delays_ns,5
corr_top,period_ns,12.218
corr_top,power_mw,364.087
corr_top,setup_slack_ns,2.06622
corr_top,synth_cells,5366
corr_top,timed_endpoints,21288
corr_top,wire_length_um,1.46085e+06
