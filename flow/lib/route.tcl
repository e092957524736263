# Routing

source flow/lib/common.tcl
source flow/lib/reports.tcl
source flow/lib/corner_reports.tcl
source flow/$design/clock.tcl

# Read the clock tree with its pre-routed trunk, both corners and the constraints against the built tree
read_db $out/4_trunk.odb
read_timing_views
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set ::clock_tree_built 1
read_strict_sdc flow/constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
apply_boundary_hold_margin

# Route globally. Clock nets above the leaf level take the trunk layers, the rest M2 to M6.
set_routing_layers -signal $route_layers -clock $trunk_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/reports/route_congestion.rpt -verbose
check_trunk_gcell
estimate_parasitics -global_routing
report_stage route_global

# Repair on global-route parasitics, rerouting only what changed. Slew and capacitance are repaired with
# the test controls free, as in placement: held constant by the mode's case analysis, their nets are left
# alone, and the test enable reaches the clock gates across the whole level over one net. The trunk stage
# marks the clock gates and the hardened blocks dont_touch, and the resizer puts no buffer in front of
# such a pin (RSZ-3006), so the marks are lifted for this repair only. It cannot resize them through their
# trunk nets, which stay dont_touch.
global_route -start_incremental
foreach port $test_controls {
  unset_case_analysis [get_ports $port]
}
set lifted {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] && ([[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]])} {
    $inst setDoNotTouch 0
    lappend lifted $inst
  }
}
repair_design
foreach inst $lifted {
  $inst setDoNotTouch 1
}
puts "route: dont_touch lifted from [llength $lifted] clock gates and blocks for the slew repair"
foreach port $test_controls {
  set_case_analysis 0 [get_ports $port]
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
foreach port $test_controls {
  unset_case_analysis [get_ports $port]
}
repair_timing -hold -hold_margin [expr {[info exists route_hold_margin] ? $route_hold_margin : $hold_margin}] -setup_margin 0
foreach port $test_controls {
  set_case_analysis 0 [get_ports $port]
}
puts "route: [apply_padding] masters padded"
detailed_placement
pad_fixed_neighbours
global_route -end_incremental -congestion_report_file $out/reports/route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage route_repaired
report_corners $out/reports route_global

# Detailed routing starts only near timing closure, because a run that misses by more will not converge
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst < $route_gate} {
  write_db $out/5_1_global.odb
  error "route: setup WNS $worst ps at global route is below the gate of $route_gate ps"
}

# Check antennas on the global routes
check_antennas -report_file $out/reports/route_antenna_global.txt

# Route in detail on the same layers, with M1 for pin access only
detailed_route -output_drc $out/reports/route_drc.rpt -droute_end_iter $droute_iterations -verbose 1
set markers 0
if {[file exists $out/reports/route_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type} [exec cat $out/reports/route_drc.rpt]]
}
puts "route: $markers router violations"

# Check antennas on the wires
check_antennas -report_file $out/reports/route_antenna.txt

# Keep the routed layout before fill, so that a fault in fill doesn't cost the detailed route
write_db $out/5_2_detail.odb

# Fill the rows, each flavour with its own filler, and connect the fill to the rails
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $out/5_route.odb
