# Flat timing of zcal_top

# Usage: sta -no_splash -threads 4 -exit scripts/flat_timing.tcl with CORNER (SS or FF) and MODE (func or
# shift) in the environment. TOP_NETLIST, TOP_SPEF, DAC_NETLIST, DAC_SPEF, SDC and OUT override the inputs
# and the report folder. Fails on a missing input, a driver without parasitics, an unclocked register, an
# unconstrained endpoint and negative setup or hold slack.
proc input {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set corner [input CORNER SS]
set mode [input MODE func]
set top_netlist [input TOP_NETLIST build/zcal_top/6_final.v]
set top_spef [input TOP_SPEF build/zcal_top/6_final.spef]
set dac_netlist [input DAC_NETLIST build/zcal_dac/6_final.v]
set dac_spef [input DAC_SPEF build/zcal_dac/6_final.spef]
set sdc [input SDC flow/constraints/zcal_top_$mode.sdc]
set out [input OUT build/checks/flat_timing]/${corner}_$mode
file mkdir $out
source flow/lib/kit.tcl
set failures 0

# Check the inputs
if {$corner ni {SS FF} || $mode ni {func shift}} {
  puts "FAIL  corner '$corner' or mode '$mode' unknown"
  exit 1
}
set libs [concat [kit_libs $corner] $macro_libs]
foreach file [concat $libs [list $top_netlist $top_spef $dac_netlist $dac_spef $sdc]] {
  if {![file readable $file] || [file size $file] == 0} {
    puts "FAIL  input missing: $file"
    exit 1
  }
}
puts "flat: zcal_top at $corner in $mode"

# Read one corner's Liberty, without the partition's timing model
suppress_msg 1212
suppress_msg 1111
foreach lib $libs {
  read_liberty $lib
}
puts "flat: [llength $libs] Liberty files at $corner"

# Link the top over the partition's netlist. This runs in OpenSTA rather than openroad because only its own
# netlist reader keeps the partitions as hierarchical instances, where each partition's SPEF joins the top's
# at the partition pins. OpenROAD's flat link cannot find the partition pins that the top's SPEF names, and
# its -hier link leaves every net from a partition output into the top unannotated.
read_verilog $top_netlist
read_verilog $dac_netlist
link_design zcal_top
set partitions {}
foreach instance [get_cells -filter "ref_name == zcal_dac" *] {
  lappend partitions [get_full_name $instance]
}
set partitions [lsort $partitions]
if {[llength $partitions] != 4} {
  puts "FAIL  expected 4 zcal_dac instances, found [llength $partitions]"
  exit 1
}
foreach partition $partitions {
  if {![get_property [get_cells $partition] is_hierarchical] || [llength [get_cells $partition/*]] == 0} {
    puts "FAIL  $partition is not linked to the partition's netlist"
    exit 1
  }
}
puts "flat: linked $partitions, [llength [get_cells -hierarchical *]] instances"

# Read the parasitics of every level
read_spef $top_spef
foreach partition $partitions {
  read_spef -path $partition $dac_spef
}
puts "flat: parasitics read from $top_spef and, for each partition, $dac_spef"

# Judge the annotation. A driver without loads (an unused input port) has nothing to annotate.
report_parasitic_annotation -report_unannotated > $out/annotation.txt
set report [open $out/annotation.txt]
set section ""
set counts {}
set unannotated {}
set partial {}
while {[gets $report line] >= 0} {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set counts $section $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set counts $section $count
  } elseif {[regexp {^ (\S.*)$} $line -> name]} {
    if {$section eq ""} {
      set section bad
      break
    }
    lappend $section $name
  } elseif {[regexp {^  \S} $line] && $section eq "partial"} {
    continue
  } elseif {[string trim $line] ne ""} {
    set section bad
    break
  }
}
close $report
if {$section eq "bad" || ![dict exists $counts unannotated] || ![dict exists $counts partial]
    || [dict get $counts unannotated] != [llength $unannotated] || [dict get $counts partial] != [llength $partial]} {
  puts "FAIL  parasitic annotation: cannot parse $out/annotation.txt"
  exit 1
}
set missing {}
set unloaded 0
foreach name $unannotated {
  set pin [get_pins -quiet $name]
  set nets [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  set loads 0
  foreach net $nets {
    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads == 0} {
    incr unloaded
  } else {
    lappend missing $name
  }
}
set missing [concat $missing $partial]
if {[llength $missing]} {
  incr failures
  puts "FAIL  parasitic annotation: [llength $missing] drivers without parasitics, for example [lrange $missing 0 4]"
} else {
  puts "PASS  parasitic annotation: every loaded driver annotated ($unloaded without loads)"
}

# Read the mode's constraints over the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no clock through a clock gate whose test enable is held at 1, so in shift test_mode is
# left free here. The gates then pass the clock, and both values of the reset bypass are timed.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}

# The partitions' register files get the same doubled derate as in the partition's own constraints, because
# the top's constraints name no fakeregfile and would time them at 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
puts "flat: constraints from $sdc"
if {[info exists flat_design_only] && $flat_design_only} {
  return
}

# Find unclocked registers and unconstrained endpoints
check_setup -verbose -no_clock -unconstrained_endpoints -loops > $out/check_setup.txt
set report [open $out/check_setup.txt]
set problem ""
set problems {}
while {[gets $report line] >= 0} {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count problem]} {
    dict set problems $problem {}
  } elseif {[regexp {^  (\S+)} $line -> name] && $problem ne ""} {
    dict lappend problems $problem $name
  } elseif {[string trim $line] ne ""} {
    dict lappend problems "unread lines" $line
  }
}
close $report

# In shift the test enables of the clock gates are driven by test_mode, which is left free here but has
# no timing of its own. Those endpoints are explained by the mode and leave the list.
set key "unconstrained endpoints"
if {[dict exists $problems $key]} {
  set unexplained {}
  set gates 0
  foreach name [dict get $problems $key] {
    if {$mode eq "shift" && [string match */SE $name] && [llength [set gate [get_pins -quiet $name]]]
        && [string match ICG* [get_property [get_cells -of_objects $gate] ref_name]]} {
      incr gates
    } else {
      lappend unexplained $name
    }
  }
  puts "info  $gates clock gate test enables unconstrained because test_mode is left free in shift"
  dict unset problems $key
  if {[llength $unexplained]} {
    dict set problems $key $unexplained
  }
}

# A register behind a clock gate whose clock arc the case analysis turns off shows no clock arrival
set blocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || [string match *INF $arrival]} {
    lappend blocked [get_full_name $pin]
  }
}
if {[llength $blocked]} {
  dict set problems "register clock pins without a clock arrival" $blocked
}
if {![dict size $problems]} {
  puts "PASS  constraints: every register clocked and every endpoint constrained"
} else {
  dict for {problem names} $problems {
    incr failures
    puts "FAIL  constraints: [llength $names] $problem, for example [lrange $names 0 4]"
  }
}

# Report the worst slack and total negative slack
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
foreach {check wns tns} [list setup $setup_wns $setup_tns hold $hold_wns $hold_tns] {
  set ok [expr {$wns >= 0}]
  if {!$ok} {
    incr failures
  }
  puts [format "%s  %s: worst slack %.1f ps, total negative slack %.1f ps" [expr {$ok ? "PASS" : "FAIL"}] $check $wns $tns]
}

# Print the worst setup and hold paths in full
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded

# Print one line for each path and append the paths in full to a report
proc report_paths {label paths file} {
  if {![llength $paths]} {
    puts "info  $label: no path"
    return
  }
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "info  %s: slack %.1f ps, %s to %s" $label [get_property $path slack] $start $end]
  }
  sta::set_report_path_format full_clock_expanded
  sta::redirect_file_append_begin $file
  sta::report_path_ends $paths
  sta::redirect_file_end
}

# Name the partition that holds a pin, or the top
proc level_of {path side} {
  global partitions
  set head [lindex [split [get_full_name [get_property $path $side]] /] 0]
  expr {$head in $partitions ? $head : "top"}
}

# Report the worst paths overall, inside each partition and across the partition boundaries. The worst
# endpoints of the whole design usually hold every partition's worst inner path; a partition that is missing
# there gets a search of its own.
set boundary [get_pins [lmap partition $partitions {expr {"$partition/*"}}]]
foreach {check delay} {setup max hold min} {
  file delete $out/${check}_worst.txt $out/${check}_inside.txt $out/${check}_across.txt
  set worst [find_timing_paths -path_delay $delay -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
  report_paths "$check, overall" [lrange $worst 0 2] $out/${check}_worst.txt
  set found {}
  foreach path $worst {
    set level [level_of $path startpoint]
    if {$level ne "top" && $level eq [level_of $path endpoint] && $level ni $found} {
      lappend found $level
      report_paths "$check, inside $level" [list $path] $out/${check}_inside.txt
    }
  }
  foreach partition $partitions {
    if {$partition ni $found} {
      set cells [get_cells $partition/*]
      set paths [find_timing_paths -path_delay $delay -from $cells -to $cells -group_path_count 1 -sort_by_slack]
      report_paths "$check, inside $partition" [lrange $paths 0 0] $out/${check}_inside.txt
    }
  }
  set across [find_timing_paths -path_delay $delay -through $boundary -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
  report_paths "$check, across a partition boundary" [lrange $across 0 2] $out/${check}_across.txt
}

# In shift the scan enable must reach the top's flops and every partition's on timed paths
if {$mode eq "shift"} {
  set enable [get_ports scan_en]
  foreach {check delay} {setup max hold min} {
    file delete $out/${check}_scan_enable.txt
    foreach level [concat top $partitions] {
      set cells [expr {$level eq "top" ? [get_cells -filter "ref_name != zcal_dac" *] : [get_cells $level/*]}]
      set paths [find_timing_paths -path_delay $delay -from $enable -to $cells -group_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        incr failures
        puts "FAIL  $check from scan_en: no timed path into $level"
        continue
      }
      report_paths "$check, from scan_en into $level" $paths $out/${check}_scan_enable.txt
    }
  }
}
puts "flat: reports in $out"

puts "flat: [expr {$failures ? "FAIL" : "PASS"}] $corner $mode, $failures failed"
if {$failures} {
  exit 1
}
