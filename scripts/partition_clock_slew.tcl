# Clock slew and arrival at the partitions' clk pins in the routed top, against the slew that the
# partition's timing views were written with (view_clock_slew in flow/zcal_dac/views.tcl)
#
# Usage: CORNER=SS sta -no_splash -exit scripts/partition_clock_slew.tcl (one corner a session).
# Reads the top's final netlist and SPEF with the partition's view of that corner. Prints each pin's rise
# and fall slew and rise arrival, the rise mean, and the view's slew; a missing input or pin fails.
source flow/lib/kit.tcl
source flow/zcal_dac/views.tcl
set corner $::env(CORNER)
set dac_lib build/zcal_dac/zcal_dac_[string tolower $corner].lib
set inputs [list build/zcal_top/6_final.v build/zcal_top/6_final.spef $dac_lib]
foreach file $inputs {
  if {![file readable $file]} {
    puts "FAIL  input missing: $file"
    exit 1
  }
}
suppress_msg 1212
suppress_msg 1111
foreach lib [concat [kit_libs $corner] $macro_libs [list $dac_lib]] {
  read_liberty $lib
}
read_verilog build/zcal_top/6_final.v
link_design zcal_top
read_spef build/zcal_top/6_final.spef
set ::clock_tree_built 1
read_sdc flow/constraints/zcal_top_func.sdc
set_propagated_clock [all_clocks]

set pins [get_pins -quiet u_dac*/clk]
if {[llength $pins] != 4} {
  puts "FAIL  found [llength $pins] partition clk pins, not 4"
  exit 1
}
set rises {}
foreach pin $pins {
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  set arrival [get_property $pin arrival_max_rise]
  lappend rises $rise
  puts [format "info  %s %s slew rise %.1f ps fall %.1f ps, arrival %.1f ps" $corner [get_full_name $pin] \
    $rise $fall $arrival]
}
set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$rises]] / [llength $rises]}]
puts [format "info  %s rise slew mean %.1f ps, the views were written with %.1f ps (difference %+.1f ps)" \
  $corner $mean [dict get $view_clock_slew $corner] [expr {$mean - [dict get $view_clock_slew $corner]}]]
