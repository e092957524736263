# Abstract and timing views of a placed partition, one corner a session

source flow/lib/common.tcl
set corner $::env(CORNER)

# Read the placed partition at one corner
read_db $out/3_place.odb
foreach lib [concat [kit_libs $corner] $macro_libs] {
  read_liberty $lib
}
set ::timing_model_view 1
read_sdc flow/constraints/${design}_func.sdc
source $kit_dir/setRC.tcl
estimate_parasitics -placement

# Write the timing model and, once, the abstract
set view_corner [string tolower $corner]
write_timing_model -library_name ${design}_$view_corner -cell_name $design $out/${design}_$view_corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
puts "views: $corner written"
