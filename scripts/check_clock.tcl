# Clock insertion delay and skew check

# Usage: openroad -exit -no_init -threads 4 scripts/check_clock.tcl with, in the environment,
# LEVEL (zcal_dac or zcal_top), DB (a database with a built clock tree), CORNER (SS or FF)
# and optionally SPEF (extracted parasitics; placement estimates otherwise). One corner is
# loaded a session, because several corners in one session mix their latencies.
# With FLAT=1 it runs in OpenSTA instead (sta -no_splash -threads 4 -exit scripts/check_clock.tcl)
# on the flat zcal_top that scripts/flat_timing.tcl reads, with the same inputs, and judges the
# registers on clk of every level together.
# Fails when the insertion delay to any flop exceeds 600 ps or the skew between flops 100 ps.
set corner $::env(CORNER)
set insertion_limit 600.0
set skew_limit 100.0
set flat [expr {[info exists ::env(FLAT)] && $::env(FLAT) eq "1"}]

if {$flat} {
  # Read the flat design, its parasitics and the functional constraints
  set level zcal_top
  set ::env(MODE) func
  if {![info exists ::env(OUT)]} {
    set ::env(OUT) build/checks/clock_flat
  }
  set flat_design_only 1
  source scripts/flat_timing.tcl
  set annotation_failures $failures
  set source "flat, every level's parasitics"
  set register_pins [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock == 1"]
} else {
  # Read the database and one corner's views
  set level $::env(LEVEL)
  source flow/lib/kit.tcl
  read_db $::env(DB)
  suppress_message STA 1212
  suppress_message STA 1111
  foreach lib [concat [kit_libs $corner] $macro_libs] {
    read_liberty $lib
  }
  if {$level eq "zcal_top"} {
    read_liberty build/zcal_dac/zcal_dac_[string tolower $corner].lib
  }
  set ::clock_tree_built 1
  read_sdc flow/constraints/${level}_func.sdc
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set source "extracted parasitics"
  } else {
    source $kit_dir/setRC.tcl
    estimate_parasitics -placement
    set source "placement estimates"
  }
  set source "$::env(DB), $source"
  set annotation_failures 0
  set register_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"]
}
puts "check_clock: $level at $corner from $source"

# Collect the clock arrival of every register clock pin, rise edge, late
set latencies {}
foreach pin $register_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} continue
  lappend latencies [list $arrival [get_full_name $pin]]
}
if {[llength $latencies] == 0} {
  puts "FAIL  no register clock pin has an arrival"
  exit 1
}
set latencies [lsort -real -index 0 $latencies]
lassign [lindex $latencies 0] earliest earliest_pin
lassign [lindex $latencies end] latest latest_pin
set skew [expr {$latest - $earliest}]
puts [format "info  %d register clock pins" [llength $latencies]]
puts [format "info  earliest %.1f ps at %s" $earliest $earliest_pin]
puts [format "info  latest %.1f ps at %s" $latest $latest_pin]

# Break the flat tree down by level against the plan's budgets
proc spread {label values {budget ""}} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "info  %s: %d pins, %.1f to %.1f ps, mean %.1f ps, spread %.1f ps%s" $label [llength $values] \
    $low $high $mean [expr {$high - $low}] [expr {$budget eq "" ? "" : " (budget $budget ps)"}]]
  return $mean
}
if {$flat} {
  set top_arrivals {}
  set partition_arrivals {}
  set pin_arrivals {}
  foreach partition $partitions {
    set inside [lmap item [lsearch -all -inline -glob -index 1 $latencies "$partition/*"] {lindex $item 0}]
    if {![llength $inside]} {
      puts "FAIL  no register on clk inside $partition"
      exit 1
    }
    spread "$partition registers" $inside 35
    set partition_arrivals [concat $partition_arrivals $inside]

    # Take the arrival at the partition's clock pin from the first cells on its clk net
    set entry {}
    foreach pin [get_pins -quiet -of_objects [get_nets $partition/clk] -filter "direction == input"] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival ne "INF"} {
        lappend entry $arrival
      }
    }
    if {![llength $entry]} {
      puts "FAIL  no clock arrival at the clk pin of $partition"
      exit 1
    }
    lappend pin_arrivals [tcl::mathfunc::min {*}$entry]
    puts [format "info  %s clk pin: %.1f ps" $partition [tcl::mathfunc::min {*}$entry]]
  }
  foreach item $latencies {
    if {[lsearch -exact $partitions [lindex [split [lindex $item 1] /] 0]] < 0} {
      lappend top_arrivals [lindex $item 0]
    }
  }
  spread "partition clk pins" $pin_arrivals 15
  set partition_mean [spread "all partition registers" $partition_arrivals]
  if {[llength $top_arrivals]} {
    set top_mean [spread "top registers" $top_arrivals]
    puts [format "info  top registers against the partitions': mean %.1f ps against %.1f ps, difference %.1f ps (budget 35 ps)" \
      $top_mean $partition_mean [expr {$top_mean - $partition_mean}]]
  } else {
    puts "info  top registers: none on clk"
  }
}

# Judge against the limits
set failures $annotation_failures
foreach {name value limit} [list insertion_delay $latest $insertion_limit skew $skew $skew_limit] {
  set ok [expr {$value <= $limit}]
  puts [format "%s  %s: %.1f ps, at most %.0f ps" [expr {$ok ? "PASS" : "FAIL"}] $name $value $limit]
  if {!$ok} { incr failures }
}
puts "check_clock: [expr {($flat ? 3 : 2) - $failures}] passed, $failures failed"
if {$failures > 0} {
  exit 1
}
