# Timing model of the routed top, one corner a session

source flow/lib/common.tcl
set corner $::env(CORNER)
set view_corner [string tolower $corner]
set views $::env(VIEWS)

# Read the final top, the partition's view at this corner and the extracted parasitics
read_db $out/6_final.odb
suppress_message STA 1212
suppress_message STA 1111
foreach lib [concat [kit_libs $corner] $macro_libs] {
  read_liberty $lib
}
foreach block $hard_blocks {
  read_liberty $build_root/$block/${block}_$view_corner.lib
}
read_spef $out/6_final.spef

# Read the functional constraints without a driving cell on the clock ports. The timing-model
# writer adds a clock port's driving cell to every arc, so the clocks get a fixed slew instead.
set clock_slews [list clk $::env(CLK_SLEW) pclk $::env(PCLK_SLEW)]
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set ports [lmap port [lindex $args end] {
    expr {[get_name $port] in [dict keys $::clock_slews] ? [continue] : $port}
  }]
  if {[llength $ports]} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
set ::clock_tree_built 1
read_sdc flow/constraints/${design}_func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# Free the scan enable, so that the view carries its setup and hold arcs for the shift mode of the chip
unset_case_analysis [get_ports scan_en]
dict for {port slew} $clock_slews {
  set_input_transition $slew [get_ports $port]
}
set_propagated_clock [all_clocks]

# Report the mean clock arrival at the top's own registers, to which the port budgets refer,
# and the arrival at the partitions' clock pins
puts [format "handoff: %s clk slew %s ps, pclk slew %s ps" $corner $::env(CLK_SLEW) $::env(PCLK_SLEW)]
foreach clock [dict keys $clock_slews] {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock == 1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    if {[get_property [get_cells -of_objects $pin] ref_name] in $hard_blocks} {
      puts [format "handoff: %s partition clock pin %s at %.1f ps" $corner [get_full_name $pin] $arrival]
    } else {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    error "handoff: no register on $clock has an arrival at $corner"
  }
  puts [format "handoff: %s %s top registers %.1f to %.1f ps, mean %.1f ps, %d pins" $corner $clock \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
}

# Report the latency to every register on clk, the partitions' own latency taken from their views
sta::redirect_string_begin
report_clock_latency -include_internal_latency -clock clk
set report [sta::redirect_string_end]
if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+) latency} $report -> earliest latest]} {
  error "handoff: no clock latency for clk at $corner"
}
puts [format "handoff: %s clk latency with OCV %.1f ps (early) to %.1f ps (late)" $corner $earliest $latest]

# Write the model and, once, the abstract
write_timing_model -library_name ${design}_$view_corner -cell_name $design $views/${design}_$view_corner.lib
puts "handoff: wrote $views/${design}_$view_corner.lib"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "handoff: wrote $views/$design.lef"
}
