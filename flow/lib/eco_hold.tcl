# Hold and slew buffers on a routed level, sourced by the timing ECO after its flavour swaps
#
# Each net still over its slew limit at SS gets a buffer halfway between its driver and its loads. Each
# hold miss that the swaps left gets delay cells in front of its endpoint, beside the endpoint's
# cell, where the endpoint's setup slack at SS pays for them. The cells are legalized, the wires of every
# net whose pins were added or moved are removed, and only those nets are routed again: incremental
# global routing, then detailed routing, which keeps every other wire. The registers fed by partition
# outputs keep the route stage's boundary hold uncertainty, because the partitions' timing views give
# their outputs late (see apply_boundary_hold_margin). Shift paths are included.

set delay_cell BUFx2_ASAP7_75t_R
set slew_buffer_cell BUFx4_ASAP7_75t_SL
set block [ord::get_db_block]
apply_boundary_hold_margin
foreach port $test_controls {
  unset_case_analysis [get_ports $port]
}

# The worst hold slack of each endpoint over both corners, less the level's margin on paths from its
# input ports (eco_port_hold_margin, 0 if unset)
proc hold_misses {} {
  global eco_port_hold_margin
  set port_margin [expr {[info exists eco_port_hold_margin] ? $eco_port_hold_margin : 0}]
  set misses [dict create]
  foreach corner {FF SS} {
    foreach {from margin} [list {} 0 [all_inputs -no_clocks] $port_margin] {
      set options [expr {[llength $from] ? [list -from $from] : {}}]
      foreach path [find_timing_paths {*}$options -path_delay min -corner $corner -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $margin] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} continue
        set name [get_full_name $pin]
        set slack [expr {[get_property $path slack] - $margin}]
        if {![dict exists $misses $name] || $slack < [dict get $misses $name]} {
          dict set misses $name $slack
        }
      }
    }
  }
  return $misses
}

# The setup slack of each pin in functional operation. With the test controls free, test_mode would
# time the reset bypass at the functional period and leave setup misses that no mode has.
proc functional_setup {names} {
  global test_controls
  foreach port $test_controls {
    set_case_analysis 0 [get_ports $port]
  }
  set slacks [dict create]
  foreach name $names {
    dict set slacks $name [get_property [get_pins $name] slack_max]
  }
  foreach port $test_controls {
    unset_case_analysis [get_ports $port]
  }
  return $slacks
}

# The nets over their slew limit at SS that the flavour swap left, each with its driver and loads
proc slew_misses {} {
  with_output_to_variable slews { report_check_types -max_slew -violators -corner SS }
  set nets [dict create]
  foreach line [split $slews \n] {
    if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      error "eco_hold: the slew report names $name, which matches no pin"
    }
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] $net
  }
  return $nets
}

set misses [hold_misses]
set slow_nets [slew_misses]
puts "eco_hold: [dict size $misses] hold misses and [dict size $slow_nets] nets over the slew limit after the flavour swaps"
if {[dict size $misses] || [dict size $slow_nets]} {
  # Record where every cell stands, so that the nets of added and moved cells are known afterwards
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  remove_fillers
  global_route -start_incremental

  # A buffer halfway along each slow net, driving all of its loads. A clock net, a net of the drawn trunk
  # or one driven from a port is left and reported.
  set slew_buffers 0
  dict for {name net} $slow_nets {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $drivers] != 1 || ![llength $loads] || [[sta::sta_to_db_net $net] isDoNotTouch] \
        || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      puts "eco_hold: $name is over the slew limit and is left"
      continue
    }
    lassign [[sta::sta_to_db_pin $drivers] getAvgXY] found driver_x driver_y
    set load_x 0
    set load_y 0
    foreach load $loads {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
      set load_x [expr {$load_x + $x / double([llength $loads])}]
      set load_y [expr {$load_y + $y / double([llength $loads])}]
    }
    set x [ord::dbu_to_microns [expr {int(($driver_x + $load_x) / 2)}]]
    set y [ord::dbu_to_microns [expr {int(($driver_y + $load_y) / 2)}]]
    set buffer eco_slew_$slew_buffers
    insert_buffer -buffer_cell $slew_buffer_cell -load_pins $loads -location [list $x $y] -buffer_name $buffer \
      -net_name ${buffer}_net
    puts [format "eco_hold: %s over the slew limit, a buffer at (%.1f, %.1f) um between its driver and %d loads" \
      $name $x $y [llength $loads]]
    incr slew_buffers
  }
  set misses [hold_misses]

  # Up to three rounds: one delay cell per miss and round, where setup at SS keeps twice the margin
  set added {}
  for {set round 0} {$round < 3 && [dict size $misses]} {incr round} {
    set count 0
    set setups [functional_setup [dict keys $misses]]
    dict for {name slack} $misses {
      set pin [get_pins $name]
      set setup [dict get $setups $name]
      if {$setup < 2 * $setup_margin + 15} {
        puts "eco_hold: $name misses hold by [format %.1f [expr {-$slack}]] ps and keeps [format %.1f $setup] ps of setup, left"
        continue
      }
      set cell [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set box [$cell getBBox]
      set buffer eco_hold_[llength $added]
      insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [list \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name $buffer -net_name ${buffer}_net
      lappend added $buffer
      incr count
    }
    puts "eco_hold: round $round, $count delay cells"
    if {!$count} break
    set misses [hold_misses]
  }
  puts "eco_hold: [llength $added] delay cells added, [dict size $misses] misses left"

  # Legalize with the route stage's padding, then route again only the nets whose pins were added or
  # moved. Padding is a setting of the session, not of the database, so without it the delay cells were
  # legalized against padded registers (7 of them on top-final-7). The trunk's nets stay drawn.
  puts "eco_hold: [apply_padding] masters padded"
  detailed_placement
  pad_fixed_neighbours
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch]} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco_hold: [dict size $touched] nets routed again"
  global_route -end_incremental -congestion_report_file $out/reports/eco_congestion.rpt
  # The detailed router can stop on a pin that it finds no access point for (DRT-1231), on a net that
  # this stage did not touch. That net's wires are then removed as well and the router runs again, at most
  # three times. A net of the drawn trunk is never removed: the stage fails instead. The error carries only
  # the message number, so the pin's name is read from this stage's log.
  set log $out/5_eco.log
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $out/reports/eco_drc.rpt -droute_end_iter $droute_iterations \
                   -verbose 1} message]} break
    flush stdout
    set pin ""
    if {[file readable $log]} {
      set handle [open $log]
      foreach {match name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]] {
        set pin $name
      }
      close $handle
    }
    if {$attempt > 3 || $pin eq ""} {
      error "eco_hold: detailed routing stopped ($message) on attempt $attempt"
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [$net isDoNotTouch] || [$net isSpecial]} {
      error "eco_hold: $pin has no access point and its net may not be routed again"
    }
    puts "eco_hold: $pin has no access point; the wires of [$net getName] are removed, attempt [expr {$attempt + 1}]"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
}
foreach port $test_controls {
  set_case_analysis 0 [get_ports $port]
}
