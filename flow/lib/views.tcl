# Abstract and timing views of the routed partition, one corner a session

source flow/lib/common.tcl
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
set_propagated_clock [all_clocks]

# Write the timing model and, once, the abstract
set view_corner [string tolower $corner]
write_timing_model -library_name ${design}_$view_corner -cell_name $design $out/${design}_$view_corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
puts "views: $corner written"
