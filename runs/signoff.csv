name,figure,value
zcal_dac,bench_correlator_lanes,1
zcal_dac,bench_dft_pass_cycles,512
zcal_dac,bench_fold_samples_per_cycle,4
zcal_dac,bench_stream_end_ns,13508
zcal_dac,bench_stream_start_ns,1199
zcal_dac,cell_area_um2,4401.91
zcal_dac,core_area_um2,11507.1
zcal_dac,dft_pass_lane_cycles,512
zcal_dac,die_area_um2,11767.9
zcal_dac,excepted_endpoints,1298
zcal_dac,exceptions,7
zcal_dac,hold_slack_ns,0.000635
zcal_dac,max_delays_ns,10.909
zcal_dac,period_ns,0.909
zcal_dac,power_mw,48.8331
zcal_dac,setup_slack_ns,0.010282
zcal_dac,synth_cells,26801
zcal_dac,timed_endpoints,21849
zcal_dac,wire_length_um,176436
zcal_top,bench_correlator_lanes,1
zcal_top,bench_dft_pass_cycles,512
zcal_top,bench_fold_samples_per_cycle,4
zcal_top,bench_stream_end_ns,13508
zcal_top,bench_stream_start_ns,1199
zcal_top,cell_area_um2,5874.52
zcal_top,core_area_um2,75612.9
zcal_top,dft_pass_lane_cycles,512
zcal_top,die_area_um2,76382.2
zcal_top,excepted_endpoints,21452
zcal_top,exceptions,20
zcal_top,hold_slack_ns,0.008683
zcal_top,max_delays_ns,10.909
zcal_top,period_ns,0.909
zcal_top,power_mw,229.626
zcal_top,setup_slack_ns,0.021932
zcal_top,synth_cells,36024
zcal_top,timed_endpoints,33532
zcal_top,wire_length_um,339493
