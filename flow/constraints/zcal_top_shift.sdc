# Top, scan shift mode

source /opt/signoff/sdc.tcl

# Core clock, shifting at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock, asynchronous to the core clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# On-chip variation, doubled on the SRAMs because their views are typical only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Drivers and loads on every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Fanout limit, so that repair builds trees for the scan enable and the resets instead of chains
set_max_fanout 20 [current_design]

# Shift holds test_mode at 1. The scan enable is left free, so that its switch between shift and capture
# is timed at the shift clock.
set_case_analysis 1 [get_ports test_mode]

set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Observation streams
set observation [get_ports {obs*_data[*] obs*_valid obs*_start}]
set_input_delay -max 410 {*}$core_outside $observation
set_input_delay -min 0 {*}$core_outside $observation

# Trims and the tone request
set trims [get_ports {trim*_value[*] trim*_update tone_select[*] tone_enable}]
set_output_delay -max 450 {*}$core_outside $trims
set_output_delay -min 0 {*}$core_outside $trims

# APB port and interrupt
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set_input_delay -max 5000 {*}$apb_outside $apb_inputs
set_input_delay -min 0 {*}$apb_outside $apb_inputs
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr irq}]
set_output_delay -max 5000 {*}$apb_outside $apb_outputs
set_output_delay -min 0 {*}$apb_outside $apb_outputs

# Scan enable and chains, each chain on its own clock, 100 ps from the tester
set core_test [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set_input_delay -max 100 {*}$core_outside $core_test
set_input_delay -min 0 {*}$core_outside $core_test
set core_chains [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
set_output_delay -max 300 {*}$core_outside $core_chains
set_output_delay -min 0 {*}$core_outside $core_chains
set_input_delay -max 100 {*}$apb_outside [get_ports {scan_in[18]}]
set_input_delay -min 0 {*}$apb_outside [get_ports {scan_in[18]}]
set_output_delay -max 300 {*}$apb_outside [get_ports {scan_out[18]}]
set_output_delay -min 0 {*}$apb_outside [get_ports {scan_out[18]}]

# The scan enable also reaches chain 18, on pclk
set_input_delay -max 100 -add_delay {*}$apb_outside [get_ports scan_en]
set_input_delay -min 0 -add_delay {*}$apb_outside [get_ports scan_en]

# Resets
set_input_delay 0 {*}$core_outside [get_ports rst_n]
set_input_delay 0 {*}$apb_outside [get_ports presetn]

# Both reset pins are asynchronous. Assertion is bounded to one shift period, into the synchronizers and
# through the bypass to the reset logic; the synchronizers retime the release, so hold is not checked.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# The only paths between the clocks are the bridge's request and acknowledge synchronizers with the
# transfer fields that the handshake holds stable, the interrupt and core-reset synchronizers, and the
# stretched core reset. Each is bounded to one core period, so that held data settles before the
# synchronized strobe is seen; hold is meaningless across the asynchronous clocks.
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# The scan enable is one tester input, timed against clk at the core's flops and against pclk at chain
# 18's flops. Its launch on one clock is no path to the other clock's flops, so its paths keep the
# shift period of 10 ns: this bound from the port takes precedence over the one-period bounds between
# the clocks above, which serve the synchronized crossings. Between flops of one clock it equals the
# period, and hold across the clocks stays false as above.
set_max_delay 10000 -from [get_ports scan_en]
