# Partition, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation, doubled on the SRAMs because their views are typical only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# Drivers and loads. The views for the top are written without a driver on the clock, which
# write_timing_model would otherwise add to every arc.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
if {!([info exists ::timing_model_view] && $::timing_model_view)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 10 [all_outputs]

# Fanout limit, so that repair builds trees for the scan enable and the resets instead of chains
set_max_fanout 20 [current_design]

# Functional operation holds test_mode and scan_en at 0, which leaves the scan bypass of the reset
# synchronizer, the clock gates' test enable and the scan enable's spread to every flop untimed at 909 ps.
# The shift mode times the scan enable at 10 ns. test_mode is static through a test and is timed in
# neither mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set outside [at_mean_arrival clk]

# Hold: every port's minimum is the top's 0 ps less the 35 ps by which the two levels' mean clock arrivals
# may differ

# North edge: the top's 410 ps observation budget, 35 ps by which the top's registers may be clocked after
# this level's, and 25 ps for its port buffer and the wire down to this pin
set north_inputs [get_ports {obs_data[*] obs_valid obs_start}]
set_input_delay -max 470 {*}$outside $north_inputs
set_input_delay -min -35 {*}$outside $north_inputs

# North edge: the top's 450 ps trim budget, the same 35 ps, and 25 ps for the wire up to its pin and its
# port buffer
set north_outputs [get_ports {trim_value[*] trim_update}]
set_output_delay -max 510 {*}$outside $north_outputs
set_output_delay -min -35 {*}$outside $north_outputs

# South edge: registered on both sides, with the period split between the levels
set south_inputs [get_ports {twd_* cmd_*}]
set_input_delay -max 450 {*}$outside $south_inputs
set_input_delay -min -35 {*}$outside $south_inputs
set south_outputs [get_ports {rsp_* sts_*}]
set_output_delay -max 450 {*}$outside $south_outputs
set_output_delay -min -35 {*}$outside $south_outputs

# Test controls and chains: the top's 100 ps from its southwest pins plus up to 400 ps of buffered wire across
# the row of partitions
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay -max 500 {*}$outside $test_inputs
set_input_delay -min -35 {*}$outside $test_inputs
set_output_delay -max 300 {*}$outside [get_ports {scan_out[*]}]
set_output_delay -min -35 {*}$outside [get_ports {scan_out[*]}]

# Reset
set_input_delay 0 {*}$outside [get_ports rst_n]

# The reset pin is asynchronous. Its assertion is bounded to one period into the synchronizer, which
# retimes the release, so hold is not checked.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
