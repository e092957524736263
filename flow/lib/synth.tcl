# Synthesis

yosys -import
set design $::env(DESIGN)
set out [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]/$design
source flow/lib/kit.tcl
source flow/$design/setup.tcl
file mkdir $out/reports

# Read the cell and macro views as black boxes
foreach lib [kit_libs SS] {
  read_liberty -lib $lib
}
foreach lib $macro_libs {
  read_liberty -lib $lib
}

# Elaborate the RTL
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set rtl_files [lsort [glob $rtl_dir/*.sv]]
set slang_args [list -D SYNTHESIS --ignore-assertions --top $design]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
puts "synth: reading [llength $rtl_files] files from $rtl_dir"
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Generic synthesis, flat, with Booth multipliers and Kogge-Stone carries
set extra_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -flatten -booth -run :fine -extra-map $extra_map

# Keep the registers that a level lists from being merged with equal ones. Flattened, the four bus
# pipelines' twiddle and command registers have the same inputs, and one set of flops then drove all four
# partitions across the die. The pipelines' arrays are memories until memory_map makes them flops.
if {[info exists synth_keep_registers]} {
  memory_map
  foreach pattern $synth_keep_registers {
    set count [lindex [tee -q -s result.string select -count c:$pattern t:*dff* %i] 0]
    if {![string is integer -strict $count] || $count == 0} {
      error "synth: no register matches $pattern"
    }
    puts "synth: $count registers of $pattern kept apart"
    setattr -set keep 1 c:$pattern t:*dff* %i
  }
}
synth -top $design -run fine:check -noabc -extra-map $extra_map
opt -purge

# Name each flop after the register bit that it drives
yosys rename -wire -suffix _reg t:\$_*DFF*

# Map flops to plain LVT flops that have a scan twin
set dont_use {}
foreach pattern $synth_dont_use {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty [lindex [kit_libs SS LVT] end] {*}$dont_use
opt
setundef -zero

# Map logic for delay at the clock period
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load"
close $channel
set liberty_args {}
foreach lib [kit_libs SS $synth_flavours] {
  lappend liberty_args -liberty $lib
}
abc -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c" \
  -D $synth_period_ps -constr $constraints {*}$liberty_args {*}$dont_use

# Drop parameters that the front end leaves on black-box instances, which netlist readers refuse
foreach module $synth_blackboxes {
  set dump [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# Report size and flavour share
set all_liberty {}
foreach lib [concat [kit_libs SS] $macro_libs] {
  lappend all_liberty -liberty $lib
}
tee -q -o $out/reports/synth_stat.txt stat {*}$all_liberty

set cells 0
set buffers 0
set flops 0
set area 0.0
array set flavour {L 0 R 0 SL 0}
set channel [open $out/reports/synth_stat.txt]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s+(\d+)\s+(\S+)\s+(\S+)_ASAP7_75t_(L|R|SL)$} $line -> count cell_area cell vt]} {
    incr cells $count
    incr flavour($vt) $count
    if {[regexp {^(BUF|HB)} $cell]} { incr buffers $count }
    if {[regexp {^(DFF|SDF|ASYNC)} $cell]} { incr flops $count }
  }
  regexp {Chip area for module .*: ([0-9.]+)} $line -> area
}
close $channel

set channel [open $out/reports/synth_summary.txt w]
puts $channel [format "%-28s %10d" "cells" $cells]
puts $channel [format "%-28s %10d" "cells without buffers" [expr {$cells - $buffers}]]
puts $channel [format "%-28s %10d" "flops" $flops]
puts $channel [format "%-28s %10.1f" "area um2 (macros included)" $area]
foreach vt {L R SL} {
  puts $channel [format "%-28s %9.1f%%" "share of $vt cells" [expr {100.0 * $flavour($vt) / max($cells, 1)}]]
}
close $channel
puts [exec cat $out/reports/synth_summary.txt]
