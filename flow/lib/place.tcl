# Placement

source flow/lib/common.tcl
source flow/lib/reports.tcl

# Read the floorplan, both corners and the constraints
read_db $out/2_floorplan.odb
read_timing_views
read_strict_sdc flow/constraints/${design}_func.sdc
source $kit_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Stop on a constraint problem before spending time on placement
check_constraints $out/reports/place_check_setup.txt $unstitched_ports

# Buffer the ports, pad and place for timing
buffer_ports -inputs -outputs
puts "place: [apply_padding] masters padded"
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Bring each port's registers to its pin, where the level has that rule
if {[info exists port_register_inset]} {
  source flow/lib/ports.tcl
  set free_ports [concat clk scan_en test_mode [lmap port [get_ports {scan_in* scan_out*}] {get_full_name $port}]]
  puts "place: [place_port_registers $free_ports $port_register_inset] port registers moved to their pins"
}
report_stage place_global

# Partial blockages only shape the global placement, and the legalizer stalls on them
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Repair slew, capacitance and fanout, then legalize. Repair skips nets that case analysis holds constant, so
# the test controls, which reach every flop, are released for it and held again after.
foreach port $test_controls {
  unset_case_analysis [get_ports $port]
}
estimate_parasitics -placement
repair_design
foreach port $test_controls {
  set_case_analysis 0 [get_ports $port]
}
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
write_db $out/3_1_global.odb
detailed_placement
report_stage place_repaired

# Repair setup on the placed netlist
if {$place_repair_timing} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
  detailed_placement
}
optimize_mirroring
check_placement -verbose

# Final checks and reports
global_connect
estimate_parasitics -placement
check_layout
report_stage place
report_place $out/reports

write_db $out/3_place.odb
write_sdc -no_timestamp $out/3_place.sdc
write_def $out/3_place.def
write_verilog $out/3_place.v

# List the abstracts for the layout picture
set lefs [lmap lef [concat $tech_lef $cell_lefs $macro_lefs [lmap block $hard_blocks {expr {"build/$block/$block.lef"}}]] {file normalize $lef}]
set channel [open $out/lefs.txt w]
puts $channel [join $lefs "\n"]
close $channel
