# Clean-up and balancing of the top's register trees, after the trunk and its delay chain
#
# The tree builder leaves three faults in the top's L-shaped register area: leaf nets that reach
# registers over 100 um from their buffer (the pclk tree has no sink clusters), drivers over the
# fanout limit behind the wire buffers of repair_clock_nets, and leaves whose arrivals spread over
# 130 ps at SS on placement estimates, the south strip early and the west column and the gated trees
# late. Each leaf net too long or too wide is split onto buffers of its driver's master, driven from
# the driver's own input, and each early leaf then gets delay buffers at its input until it lies in
# a window below the latest leaf. Arrivals are read at SS on placement estimates with the clock wires
# on the trunk layer (set_wire_rc -clock), as the tree was built. Sourced by the trunk script, which
# sets the delay chain against the latest leaf and then calls pad_early_leaves.

# The leaf net of a buffer is its output net; the registers, clock gates and memories on it are its sinks
proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc clock_net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  return $sinks
}
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[is_buffer $inst] || [[$iterm getMTerm] getName] eq "CLK"} { return $iterm }
  }
  return NULL
}
proc sink_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer of a master beside another, driven from a net, taking a list of sinks; returns the buffer
set clock_fix_count 0
proc sibling_buffer {prefix master input_net sinks x y} {
  global block clock_fix_count
  incr clock_fix_count
  set name ${prefix}_$clock_fix_count
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $input_net }
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Leaf nets: clock nets driven by a buffer whose sinks are all registers, clock gates or memories
proc leaf_nets {} {
  global block
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
    set sinks [clock_net_sinks $net]
    if {![llength $sinks]} continue
    set leaf 1
    foreach iterm $sinks {
      if {[is_buffer [$iterm getInst]]} { set leaf 0; break }
      if {[[[$iterm getInst] getMaster] getName] in $::hard_blocks} { set leaf 0; break }
    }
    if {$leaf} { lappend nets $net }
  }
  return $nets
}

# Split every clock net of a buffer with more sinks than the fanout limit, halving along its longer side,
# until none is left over it. Returns the number of splits.
set max_clock_fanout 20
proc split_fanout {} {
  global block max_clock_fanout
  set splits 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [clock_net_driver $net]
      if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
      set sinks [clock_net_sinks $net]
      if {[llength $sinks] <= $max_clock_fanout} continue
      set points [lmap iterm $sinks {concat [sink_xy $iterm] [list $iterm]}]
      set xs [lmap point $points {lindex $point 0}]
      set ys [lmap point $points {lindex $point 1}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set points [lsort -integer -index $axis $points]
      set moved [lrange $points [expr {[llength $points] / 2}] end]
      set x [expr {[tcl::mathop::+ {*}[lmap point $moved {lindex $point 0}]] / [llength $moved]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $moved {lindex $point 1}]] / [llength $moved]}]
      set inst [$driver getInst]
      sibling_buffer clock_split [$inst getMaster] [input_net $inst] [lmap point $moved {lindex $point 2}] $x $y
      puts [format "balance: %s split, %d of %d sinks to a new %s" [$net getName] [llength $moved] \
        [llength $sinks] [[$inst getMaster] getName]]
      incr splits
      set changed 1
    }
  }
  return $splits
}
puts "balance: [split_fanout] clock nets split for fanout"

# Give the sinks of a leaf that lie farther than the reach from its buffer buffers of their own, one
# for each group of sinks within the reach of the farthest one left
set max_leaf_reach [ord::microns_to_dbu 40.0]
set group_reach [ord::microns_to_dbu 30.0]
set reaches 0
foreach net [leaf_nets] {
  set inst [[clock_net_driver $net] getInst]
  lassign [sink_xy [clock_net_driver $net]] dx dy
  set far {}
  foreach iterm [clock_net_sinks $net] {
    lassign [sink_xy $iterm] x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$distance > $max_leaf_reach} { lappend far [list $x $y $iterm $distance] }
  }
  while {[llength $far]} {
    set far [lsort -integer -decreasing -index 3 $far]
    lassign [lindex $far 0] sx sy
    set group {}
    set rest {}
    foreach item $far {
      lassign $item x y
      if {abs($x - $sx) + abs($y - $sy) <= $group_reach && [llength $group] < $max_clock_fanout} {
        lappend group $item
      } else {
        lappend rest $item
      }
    }
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    sibling_buffer clock_reach [$inst getMaster] [input_net $inst] [lmap item $group {lindex $item 2}] $x $y
    puts [format "balance: %d sinks of %s, up to %.1f um from its buffer, to a buffer of their own" \
      [llength $group] [$net getName] [ord::dbu_to_microns [lindex $group 0 3]]]
    incr reaches
    set far $rest
  }
}
puts "balance: $reaches buffers added for reach"
# A reach buffer hangs on its leaf's input net, which can take that net over the fanout limit
puts "balance: [split_fanout] clock nets split for fanout after the reach buffers"

# Mean late arrival at the register and memory clock pins of each leaf buffer of a clock, in ps
proc leaf_arrivals {clock_name} {
  estimate_parasitics -placement
  set by_driver [dict create]
  foreach pin [get_pins -of_objects [all_registers -clock $clock_name -edge_triggered] -filter "is_clock == 1"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[[[$iterm getInst] getMaster] getName] in $::hard_blocks} continue
    set driver [clock_net_driver [$iterm getNet]]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    dict lappend by_driver [$driver getInst] $arrival
  }
  set result {}
  dict for {driver arrivals} $by_driver {
    lappend result [list $driver [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  }
  return $result
}

# Replace a set of early instances by their driver wherever all of its loads are in the set, as long
# as the driver is a tree buffer or a clock gate
proc climb_early {early} {
  set changed 1
  while {$changed} {
    set changed 0
    set members [dict create]
    foreach inst $early { dict set members $inst 1 }
    foreach inst $early {
      if {![dict exists $members $inst]} continue
      set input [clock_input $inst]
      if {$input eq "NULL"} continue
      set net [$input getNet]
      set driver [clock_net_driver $net]
      if {$driver eq "NULL"} continue
      set parent [$driver getInst]
      set name [$parent getName]
      if {![string match clkbuf* $name] && ![string match clock_split* $name] && ![string match clock_reach* $name] \
          && ![string match ICG* [[$parent getMaster] getName]]} continue
      set loads [lmap sink [clock_net_sinks $net] {$sink getInst}]
      if {[llength [lmap load $loads {expr {[dict exists $members $load] ? [continue] : $load}}]]} continue
      foreach load $loads { dict unset members $load }
      dict set members $parent 1
      set changed 1
    }
    set early [dict keys $members]
  }
  return $early
}

# Pad each early leaf of clk with delay buffers at its input, one a round, until every leaf lies
# within the window below the latest leaf of the first round. That ceiling stays fixed: a pad that
# ends a leaf above it does not raise the others after it.
proc pad_early_leaves {window rounds master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set padded 0
  set ceiling ""
  for {set round 1} {$round <= $rounds} {incr round} {
    set leaves [leaf_arrivals clk]
    set latest [tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 1}]]
    set earliest [tcl::mathfunc::min {*}[lmap leaf $leaves {lindex $leaf 1}]]
    if {$ceiling eq ""} { set ceiling $latest }
    puts [format "balance: round %d, %d leaves of clk from %.1f to %.1f ps, ceiling %.1f ps" $round \
      [llength $leaves] $earliest $latest $ceiling]
    set early [lmap leaf $leaves {expr {[lindex $leaf 1] < $ceiling - $window ? [lindex $leaf 0] : [continue]}}]
    if {![llength $early]} break
    # Where every load of a tree buffer or clock gate is early, pad that driver once instead
    set early [climb_early $early]
    foreach inst $early {
      # The delay buffer takes over the instance's clock input, and the instance hangs on it
      set clock_input [clock_input $inst]
      lassign [$inst getLocation] x y
      sibling_buffer clock_pad $master [$clock_input getNet] [list $clock_input] $x $y
      incr padded
    }
  }
  set leaves [leaf_arrivals clk]
  puts [format "balance: %d delay buffers; leaves of clk from %.1f to %.1f ps" $padded \
    [tcl::mathfunc::min {*}[lmap leaf $leaves {lindex $leaf 1}]] [tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 1}]]]
}
