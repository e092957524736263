# Clock trunk to the partitions and the delay of the register tree

# Place a clock buffer at a point in microns, driven from a net, and return its output net
proc clock_buffer {name master_name x y input_net} {
  global block trunk_rule
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  if {$trunk_rule ne "NULL"} {
    $net setNonDefaultRule $trunk_rule
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $input_net }
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $net
}

# Move clock buffers that the tree builder dropped inside a partition or a memory to just outside
# its nearest edge. The legalizer searches only a short way, and a partition is 108 um across.
set moved 0
set clearance [ord::microns_to_dbu 3.0]
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set cell [$inst getBBox]
  set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
  set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    if {$x <= [$box xMin] + $clearance || $x >= [$box xMax] - $clearance || $y <= [$box yMin] + $clearance \
        || $y >= [$box yMax] - $clearance} continue
    set exits [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $clearance - [$cell getDX]}] [$cell yMin]] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $clearance}] [$cell yMin]] \
      [list [expr {$y - [$box yMin]}] [$cell xMin] [expr {[$box yMin] - $clearance - [$cell getDY]}]] \
      [list [expr {[$box yMax] - $y}] [$cell xMin] [expr {[$box yMax] + $clearance}]]]
    lassign [lindex [lsort -integer -index 0 $exits] 0] distance new_x new_y
    if {[[$macro getMaster] getName] in $hard_blocks} {
      # A partition's rows are in the south strip below it
      set new_x [$cell xMin]
      set new_y [expr {[$box yMin] - $clearance - [$cell getDY]}]
    }
    $inst setLocation $new_x $new_y
    puts [format "trunk: %s moved out of %s to (%.2f, %.2f)" [$inst getName] [$macro getName] \
      [ord::dbu_to_microns $new_x] [ord::dbu_to_microns $new_y]]
    incr moved
    break
  }
}
puts "trunk: $moved clock buffers moved out of macros"

# Find the partitions' clock pins, west to east
set port_net [[$block findBTerm clk] getNet]
set trunk_rule [$port_net getNonDefaultRule]
set pins {}
foreach item $block_clock_pins {
  set iterm [lindex $item 0]
  lassign [$iterm getAvgXY] found x y
  lappend pins [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $iterm]
}
set pins [lsort -real -index 0 $pins]
if {[llength $pins] != 4} {
  error "trunk: expected 4 partition clock pins, found [llength $pins]"
}

# Run the trunk from the clock pin east along the south strip to the centre of the row of partitions,
# with equally spaced repeaters
set centre [expr {([lindex $pins 1 0] + [lindex $pins 2 0]) / 2}]
set port_x [ord::dbu_to_microns [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] xMin]]
set segments [expr {int(ceil(($centre - $port_x) / $trunk_repeat))}]
set root_net [clock_buffer clock_trunk_root $branch_buffer $port_x 1.0 $port_net]
set net $root_net
for {set index 1} {$index < $segments} {incr index} {
  set x [expr {$port_x + $index * ($centre - $port_x) / $segments}]
  set net [clock_buffer clock_trunk_$index $trunk_buffer $x $trunk_y $net]
}
set centre_net [clock_buffer clock_trunk_centre $branch_buffer $centre $trunk_y $net]

# Split into an H: one branch to the midpoint of partitions 0 and 1, one to that of 2 and 3, each
# driving the clock pins of its two partitions
foreach side {west east} first {0 2} {
  set middle [expr {([lindex $pins $first 0] + [lindex $pins [expr {$first + 1}] 0]) / 2}]
  set branch_net [clock_buffer clock_branch_$side $branch_buffer $middle $trunk_y $centre_net]
  foreach index [list $first [expr {$first + 1}]] {
    lassign [lindex $pins $index] x y iterm
    $iterm connect $branch_net
    puts [format "trunk: %s/clk at %.2f um driven from the %s branch" [[$iterm getInst] getName] $x $side]
  }
}
puts [format "trunk: %d repeaters from %.2f to the centre at %.2f um" $segments $port_x $centre]

# Delay the register tree so that the top's registers meet the partitions' registers. The latency
# inside a partition comes from its timing view's session at SS.
set latency_file [open $build_root/zcal_dac/zcal_dac_ss_latency.txt]
regexp {mean ([0-9.]+)} [read $latency_file] -> partition_latency
close $latency_file
# Hang the register trees, gated and free, on the root buffer too, so that the port's own net is only
# the pin's stub
set register_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clock_trunk_root"} { lappend register_loads $iterm }
}
if {![llength $register_loads]} {
  error "trunk: no register tree on the clock port"
}
foreach iterm $register_loads {
  $iterm disconnect
  $iterm connect $root_net
}
puts "trunk: [llength $register_loads] register tree roots on the root buffer"

proc mean_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} { lappend arrivals $arrival }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach pin [concat [get_pins clock_*/Y] [get_pins u_dac*/clk]] {
  puts [format "trunk: %s at %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

# Split the register trees' leaves that are too wide or too far-reaching
source flow/$design/balance.tcl

# Lengthen the chain one delay buffer at a time, and take back the last one if it puts the latest leaf
# more than the allowance after the partitions' registers. One buffer that drives both register trees
# adds about 50 ps at SS, more than the allowance, so no step is predicted from the one before. The
# earlier leaves are padded up to the latest afterwards, so that the top's registers end in a window
# below it.
set partition_pins [get_pins u_dac*/clk]
set chain 0
while 1 {
  estimate_parasitics -placement
  set target [expr {[mean_arrival $partition_pins] + $partition_latency}]
  set latest [tcl::mathfunc::max {*}[lmap leaf [leaf_arrivals clk] {lindex $leaf 1}]]
  puts [format "trunk: latest leaf at %.1f ps, partitions' registers at %.1f ps, %d delay buffers" $latest $target $chain]
  if {$chain > 0 && $latest > $target + $late_allowance} {
    # Hang the register trees back on the buffer's input and remove it
    set buffer [$block findInst clock_delay_$chain]
    set input [input_net $buffer]
    set output [[lindex $register_loads 0] getNet]
    foreach iterm $register_loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr chain -1
    estimate_parasitics -placement
    puts [format "trunk: delay buffer %d taken back, latest leaf at %.1f ps with %d" [expr {$chain + 1}] \
      [tcl::mathfunc::max {*}[lmap leaf [leaf_arrivals clk] {lindex $leaf 1}]] $chain]
    break
  }
  if {$chain >= 24} break
  incr chain
  set net [[lindex $register_loads 0] getNet]
  foreach iterm $register_loads {
    $iterm disconnect
  }
  set delayed [clock_buffer clock_delay_$chain $delay_buffer [expr {$port_x + 2.0 * $chain}] 2.0 $net]
  foreach iterm $register_loads {
    $iterm connect $delayed
  }
}
pad_early_leaves $balance_window $balance_rounds $delay_buffer

# Repair slew and capacitance with a margin. The long nets from the south strip into the partitions'
# inputs came out up to a third slower after extraction than on the route stage's estimates, where the
# flow repairs them again without one.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $slew_margin

# Legalize the trunk and the register tree here, with room for buffers that the tree builder put far
# from any free row
detailed_placement -max_displacement {150 60}
