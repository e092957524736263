# Checks and reports

# Unconstrained endpoints and unclocked registers fail the stage. Ports named in the exemptions are
# excused while the scan chains are unstitched, because nothing drives them yet but a constant.
proc check_constraints {file exemptions} {
  check_setup -verbose > $file
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set faults 0
  set excused 0
  foreach line $lines {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $line]} continue
    set match 0
    foreach pattern $exemptions {
      if {[string match $pattern $name]} { set match 1 }
    }
    if {$match} { incr excused } else { incr faults }
  }
  if {$faults} {
    puts [join $lines "\n"]
    error "check_setup: $faults unconstrained or unclocked objects, see $file"
  }
  puts "check: constraints complete, $excused unstitched scan ports excused"
}

# Macros inside the core, fixed and apart, and every supply pin on a supply net
proc check_layout {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  set failures {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $inst
      set box [$inst getBBox]
      if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "[$inst getName] lies outside the core"
      }
      if {![$inst isFixed]} {
        lappend failures "[$inst getName] is not fixed"
      }
    }
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[string compare [$first getName] [$second getName]] >= 0} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend failures "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $failures]} {
    puts [join [lrange $failures 0 20] "\n"]
    error "check: [llength $failures] layout faults"
  }
  puts "check: [llength $macros] macros legal, every supply pin connected"
}

# One line of figures per step
proc report_stage {step} {
  set setup_wns [sta::worst_slack_cmd max]
  set setup_tns [sta::total_negative_slack_cmd max]
  set hold_wns [sta::worst_slack_cmd min]
  set area [rsz::design_area]
  puts [format "stage %-16s wns %8.1f ps  tns %10.1f ps  hold %8.1f ps  cells %7d  area %9.1f um2" \
    $step [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns] \
    [llength [[ord::get_db_block] getInsts]] [expr {$area * 1e12}]]
}

# Worst paths, slack summaries, utilization and flavour share
proc report_place {folder} {
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $folder/place_setup_paths.txt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $folder/place_hold_paths.txt
  report_tns -digits 1 > $folder/place_slack.txt
  report_wns -digits 1 >> $folder/place_slack.txt
  report_worst_slack -max -digits 1 >> $folder/place_slack.txt
  report_worst_slack -min -digits 1 >> $folder/place_slack.txt
  report_design_area > $folder/place_area.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/place_electrical.txt

  # Count cells by flavour, and cell, tap and macro area over the core
  set block [ord::get_db_block]
  set counts [dict create L 0 R 0 SL 0]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    dict incr counts $flavour
    incr cells
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set channel [open $folder/place_summary.txt w]
  puts $channel [format "%-24s %9d" "cells without taps" $cells]
  dict for {flavour count} $counts {
    puts $channel [format "%-24s %8.1f%%" "share of $flavour cells" [expr {100.0 * $count / max($cells, 1)}]]
  }
  puts $channel [format "%-24s %9.1f" "core area um2" $core_area]
  puts $channel [format "%-24s %8.1f%%" "utilization" [expr {100.0 * $area / $core_area}]]
  close $channel
  puts [exec cat $folder/place_summary.txt]
}
