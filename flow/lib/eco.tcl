# Timing ECO on a routed level

source flow/lib/common.tcl
source flow/lib/reports.tcl
source flow/lib/corner_reports.tcl
source flow/$design/clock.tcl

read_db $out/5_route.odb
read_timing_views
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Extract the routed layout in a session of its own, because extraction drops the router's patches from
# the database that this stage writes, and time it against the built tree
set extract [open $out/5_eco_extract.tcl w]
puts $extract "read_db $out/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/5_eco_routed.spef"
close $extract
exec openroad -no_init -no_splash -exit -threads [thread_count] $out/5_eco_extract.tcl > $out/5_eco_extract.log 2>@1
foreach corner {SS FF} {
  read_spef -corner $corner $out/5_eco_routed.spef
}
set ::clock_tree_built 1
read_strict_sdc flow/constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
report_stage eco_routed
report_corners $out/reports eco_routed

# Swap flavours only. Cells of one size share their footprint and pins in every flavour, so the routed
# wires stay as they are. Resizing and buffering need incremental routing, which failed on this
# database (RSZ-0074 and EST-0104 in the repair, and a whole new detailed route from fresh guides), and
# the resizer's own flavour swap stops in the global router's callback (signal 11), so the swaps are
# made here along the failing paths.
proc swap_flavours {paths pattern replacement} {
  set swapped {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
      set master [get_property $cell ref_name]
      if {[string match {[SD]*F*} $master] || [string match ICG* $master]} continue
      if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
      if {[regsub $pattern $master $replacement faster]} {
        replace_cell $cell $faster
        lappend swapped [get_full_name $cell]
      }
    }
  }
  return [llength [lsort -unique $swapped]]
}

# A clock gate whose enable misses setup takes the fastest flavour itself. Its clock comes from higher in
# the tree than that of the registers behind it, which launch the enable's paths, so its faster clock to
# output gains twice: those registers launch earlier, and the gate's own setup time is shorter. Every
# flavour has the same footprint, so the drawn trunk at its pins stays as it is. The trunk stage
# marks the gates dont_touch, so that mark is lifted for the swap alone and set again.
set gates 0
foreach path [find_timing_paths -path_delay max -corner SS -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_margin] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} continue
  set cell [get_cells -of_objects $pin]
  if {![string match ICG* [get_property $cell ref_name]]} continue
  if {[regsub {^(.*_ASAP7_75t)_(L|R)$} [get_property $cell ref_name] {\1_SL} faster]} {
    set inst [sta::sta_to_db_inst $cell]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell $cell $faster
    $inst setDoNotTouch $held
    incr gates
  }
}
puts "eco: $gates clock gates on setup misses given SLVT"

# Give the cells on each setup miss at SS the fastest flavour, a round at a time
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay max -corner SS -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_margin]
  if {![llength $paths]} break
  puts "eco: round $round, [swap_flavours $paths {^(.*_ASAP7_75t)_(L|R)$} {\1_SL}] cells on [llength $paths] setup paths given SLVT"
}

# Give the buffers on each remaining hold miss at FF the slowest flavour (RVT), shift paths included
foreach port $test_controls {
  unset_case_analysis [get_ports $port]
}
set paths [find_timing_paths -path_delay min -corner FF -group_path_count 100 -endpoint_path_count 1 -slack_max 0]
puts "eco: [swap_flavours $paths {^(BUF[A-Za-z0-9]*_ASAP7_75t)_(L|SL)$} {\1_R}] buffers on [llength $paths] hold paths given RVT"

# Give the launching register of each hold miss that is still left, where no buffer stands between the
# registers, the slowest flavour, if its setup paths at SS keep the margin. The startpoints are read before
# the loop, because each find_timing_paths frees the path ends of the one before, and reading a freed
# path end stopped the timer (signal 6 in Path::prevArc, top ECO at b438d2e).
set starts {}
foreach path [find_timing_paths -path_delay min -corner FF -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
  lappend starts [get_property $path startpoint]
}
set swapped 0
foreach start $starts {
  if {[catch {get_cells -of_objects $start} cell] || $cell eq ""} continue
  if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
  set setup [find_timing_paths -from $cell -path_delay max -corner SS -group_path_count 1]
  if {![llength $setup] || [get_property [lindex $setup 0] slack] < 3 * $setup_margin} continue
  if {[regsub {^(.*_ASAP7_75t)_(L|SL)$} [get_property $cell ref_name] {\1_R} slower]} {
    replace_cell $cell $slower
    incr swapped
  }
}
puts "eco: $swapped launching registers of [llength $starts] hold misses given RVT"
foreach port $test_controls {
  set_case_analysis 0 [get_ports $port]
}

# Give the drivers of nets over their slew limit at SS the fastest flavour. The long nets from the south
# strip into the partitions' inputs came out of routing up to 45 ps over the limit, and SLVT brought
# them 60 to 120 ps under it on top-final-4's extraction.
with_output_to_variable slews { report_check_types -max_slew -violators -corner SS }
set drivers {}
foreach line [split $slews \n] {
  if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    error "eco: the slew report names $name, which matches no pin"
  }
  if {[get_property $pin direction] ne "output"} {
    set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  lappend drivers [get_cells -of_objects $pin]
}
set swapped 0
foreach cell [lsort -unique $drivers] {
  # The trunk's cells stay as drawn
  if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
  if {[regsub {^(.*_ASAP7_75t)_(L|R)$} [get_property $cell ref_name] {\1_SL} faster]} {
    replace_cell $cell $faster
    incr swapped
  }
}
puts "eco: $swapped drivers of [llength $drivers] slew misses at SS given SLVT"

# Hold buffers for what the swaps left, with only the touched nets routed again
if {[info exists eco_hold_buffers] && $eco_hold_buffers} {
  source flow/lib/eco_hold.tcl
}
report_stage eco_repaired
report_corners $out/reports eco_repaired

write_db $out/5_eco.odb
