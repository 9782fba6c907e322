name,figure,value
corr_part,bench_channel_samples_per_cycle,1
corr_part,bench_cycles,180846
corr_part,bench_feedthrough_cycles,4
corr_part,cell_area_um2,568304
corr_part,core_area_um2,1.02398e+06
corr_part,die_area_um2,1.04628e+06
corr_part,excepted_endpoints,0
corr_part,exceptions,1
corr_part,hold_slack_ns,0.110783
corr_part,period_ns,12.218
corr_part,power_mw,71.2997
corr_part,setup_slack_ns,0.078729
corr_part,synth_cells,41373
corr_part,timed_endpoints,53244
corr_part,wire_length_um,2.34307e+06
corr_top,bench_channel_samples_per_cycle,1
corr_top,bench_cycles,180846
corr_top,bench_feedthrough_cycles,4
corr_top,cell_area_um2,209737
corr_top,core_area_um2,6.88762e+06
corr_top,die_area_um2,7.01302e+06
corr_top,excepted_endpoints,16
corr_top,exceptions,5
corr_top,hold_slack_ns,0.064187
corr_top,max_delays_ns,5
corr_top,period_ns,12.218
corr_top,power_mw,365.052
corr_top,setup_slack_ns,1.92565
corr_top,synth_cells,5366
corr_top,timed_endpoints,24420
corr_top,wire_length_um,1.48706e+06
