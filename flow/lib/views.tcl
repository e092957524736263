# Abstract and timing views of the routed partition, one corner a session

source flow/lib/common.tcl
source flow/$design/views.tcl
set corner $::env(CORNER)

# Read the final partition and its extracted parasitics at one corner
read_db $out/6_final.odb
foreach lib [concat [kit_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_spef $out/6_final.spef
set ::timing_model_view 1
set ::clock_tree_built 1
read_sdc flow/constraints/${design}_func.sdc

# Free the scan enable, so that the view carries its setup and hold arcs for the shift mode of the next level
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# Give the clock pin the slew that it sees in the routed top. The timing-model writer indexes no arc by
# clock slew, so a view written with an ideal edge would make the input hold arcs too short.
set_input_transition [dict get $view_clock_slew $corner] [get_ports clk]

# Record the clock latency from the clock pin to the registers, which the top balances its own
# registers to
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF"} { lappend arrivals $arrival }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set latency_file [open $out/${design}_[string tolower $corner]_latency.txt w]
puts $latency_file [format "mean %.1f min %.1f max %.1f registers %d" $mean \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
close $latency_file

# Write the timing model and, once, the abstract
set view_corner [string tolower $corner]
write_timing_model -library_name ${design}_$view_corner -cell_name $design $out/${design}_$view_corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
puts "views: $corner written"
