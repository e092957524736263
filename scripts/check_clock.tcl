# Clock insertion delay and skew check

# Usage: openroad -exit -no_init -threads 4 scripts/check_clock.tcl with, in the environment,
# LEVEL (zcal_dac or zcal_top), DB (a database with a built clock tree), CORNER (SS or FF)
# and optionally SPEF (extracted parasitics; placement estimates otherwise). One corner is
# loaded a session, because several corners in one session mix their latencies.
# Fails when the insertion delay to any flop exceeds 600 ps or the skew between flops 100 ps.
set level $::env(LEVEL)
set corner $::env(CORNER)
set insertion_limit 600.0
set skew_limit 100.0
source flow/lib/kit.tcl

# Read the database and one corner's views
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
puts "check_clock: $level at $corner from $::env(DB), $source"

# Collect the clock arrival of every register clock pin, rise edge, late
set latencies {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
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

# Judge against the limits
set failures 0
foreach {name value limit} [list insertion_delay $latest $insertion_limit skew $skew $skew_limit] {
  set ok [expr {$value <= $limit}]
  puts [format "%s  %s: %.1f ps, at most %.0f ps" [expr {$ok ? "PASS" : "FAIL"}] $name $value $limit]
  if {!$ok} { incr failures }
}
puts "check_clock: [expr {2 - $failures}] passed, $failures failed"
if {$failures > 0} {
  exit 1
}
