name,figure,value
corr_part,bench_channel_samples_per_cycle,1
corr_part,bench_cycles,180630
corr_part,bench_feedthrough_cycles,1
corr_part,cell_area_um2,570876
corr_part,core_area_um2,1.01705e+06
corr_part,die_area_um2,1.03928e+06
corr_part,excepted_endpoints,0
corr_part,exceptions,1
corr_part,hold_slack_ns,0.11389
corr_part,period_ns,12.218
corr_part,power_mw,71.6262
corr_part,setup_slack_ns,0.069756
corr_part,synth_cells,41373
corr_part,timed_endpoints,53244
corr_part,wire_length_um,2.12183e+06
corr_top,bench_channel_samples_per_cycle,1
corr_top,bench_cycles,180846
corr_top,bench_feedthrough_cycles,4
corr_top,cell_area_um2,213292
corr_top,core_area_um2,6.84918e+06
corr_top,die_area_um2,6.97417e+06
corr_top,excepted_endpoints,8
corr_top,exceptions,5
corr_top,hold_slack_ns,0.067611
corr_top,max_delays_ns,5
corr_top,period_ns,12.218
corr_top,power_mw,364.604
corr_top,setup_slack_ns,1.87506
corr_top,synth_cells,5366
corr_top,timed_endpoints,24420
corr_top,wire_length_um,1.48039e+06
