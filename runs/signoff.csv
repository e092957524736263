name,figure,value
zcal_dac,bench_correlator_lanes,1
zcal_dac,bench_dft_pass_cycles,512
zcal_dac,bench_fold_samples_per_cycle,4
zcal_dac,bench_stream_end_ns,13508
zcal_dac,bench_stream_start_ns,1199
zcal_dac,cell_area_um2,4128.63
zcal_dac,core_area_um2,11507.1
zcal_dac,dft_pass_lane_cycles,512
zcal_dac,die_area_um2,11767.9
zcal_dac,excepted_endpoints,1298
zcal_dac,exceptions,8
zcal_dac,hold_slack_ns,0.002199
zcal_dac,max_delays_ns,10.909
zcal_dac,period_ns,0.909
zcal_dac,power_mw,48.5822
zcal_dac,setup_slack_ns,0.02837
zcal_dac,synth_cells,26801
zcal_dac,timed_endpoints,17861
zcal_dac,wire_length_um,171136
