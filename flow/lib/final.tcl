# Final database, extraction and sign-off reports

source flow/lib/common.tcl
source flow/lib/reports.tcl
source flow/lib/corner_reports.tcl
source flow/$design/clock.tcl

# Read the routed layout, or its timing ECO where the level has one
set routed [expr {[info exists ::env(ROUTED)] ? $::env(ROUTED) : "5_route"}]
read_db $out/$routed.odb
read_timing_views

# Write the layout before extraction, which drops the router's patches
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

# Extract with the kit's rules and read the result at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out/6_final.spef
}

# Time the extracted layout against the built tree
set ::clock_tree_built 1
read_strict_sdc flow/constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
report_stage final
report_corners $out/reports final
check_antennas -report_file $out/reports/final_antenna.txt
file mkdir $out/reports/final
report_place $out/reports/final
