# Functional constraints with a slow clock branch

# Slow the first clock buffers inside the last partition twentyfold, so that its registers see the clock
# late. scripts/check_clock.tcl (FLAT=1) must fail on skew, and scripts/flat_timing.tcl on hold into
# that partition.
source flow/constraints/zcal_top_func.sdc
set partition [lindex [lsort [lmap cell [get_cells -filter "ref_name == zcal_dac" *] {get_full_name $cell}]] end]
set first_buffers [get_cells -of_objects [get_pins -of_objects [get_nets $partition/clk] -filter "direction == input"]]
set_timing_derate -clock -cell_delay -early 20.0 $first_buffers
set_timing_derate -clock -cell_delay -late 20.0 $first_buffers
puts "bad clock branch: [lmap cell $first_buffers {get_full_name $cell}] slowed twentyfold"
