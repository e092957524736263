# Clock tree and timing repair

source flow/lib/common.tcl
source flow/lib/reports.tcl
source flow/lib/corner_reports.tcl
source flow/$design/clock.tcl

# Read the stitched placement, both corners and the constraints
read_db $out/3_scan.odb
read_timing_views
read_strict_sdc flow/constraints/${design}_func.sdc
source $kit_dir/setRC.tcl
set_routing_layers -signal $route_layers -clock $trunk_layers
report_stage cts_start

# Estimate clock wires on M5, where the trunk runs. The platform's clock estimate is almost three times
# the resistance of M5 and would push the tree builder to short, heavily buffered branches.
set_wire_rc -clock -layer $clock_wire_layer

# Take the memories' clock pins off the net. The tree builder would give them a macro tree of their own,
# clocked well ahead of the flops, so they are hung on the register tree once it is built.
set block [ord::get_db_block]
# The partitions' clock pins are set aside too, for the trunk.
set memory_pins {}
set block_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set partition [expr {[[$inst getMaster] getName] in $hard_blocks}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    if {$partition && [[$iterm getMTerm] getName] eq "clk"} {
      lappend block_clock_pins [list $iterm [$iterm getNet]]
    } elseif {!$partition && [[$iterm getMTerm] getName] in $memory_clock_pins} {
      lappend memory_pins [list $iterm [$iterm getNet]]
    } else {
      continue
    }
    $iterm disconnect
  }
}
puts "cts: [llength $memory_pins] memory clock pins and [llength $block_clock_pins] partition clock pins set aside"

# Build the tree: a buffered trunk from the pin to the centre, an H to the quadrants, then leaf clusters
puts "cts: [apply_padding] masters padded"
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -distance_between_buffers $trunk_buffer_distance \
  -sink_clustering_enable -sink_clustering_size $sink_cluster_size \
  -sink_clustering_max_diameter $sink_cluster_diameter \
  -apply_ndr $clock_ndr -dont_use_dummy_load

# Move registers that the tree builder left on a net that also drives tree buffers onto the output
# net of the nearest of those buffers, so that every register hangs on the leaf level. A leaf already at
# the fanout limit of the constraints is passed over, and where every leaf under the net is full, the
# nearest leaf of the same tree with room is taken: the tree builder fills most leaves to the limit, and
# two moved registers took one to 22 sinks on dac-final-8.
set leaf_fanout_limit 20
proc is_tree_buffer {inst} {
  return [string match clkbuf* [$inst getName]]
}
proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} { return [$pin getNet] }
  }
  return NULL
}
proc has_room {net} {
  # The driver's own pin is one of the net's pins
  return [expr {[llength [$net getITerms]] <= $::leaf_fanout_limit}]
}
proc tree_root {net} {
  set parent $net
  while {[string match clknet_* [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { set parent [$pin getNet] }
      }
    }
    if {$parent eq $net} break
    set net $parent
  }
  return [$net getName]
}
proc tree_leaf_buffers {root} {
  set buffers {}
  foreach net [$::block getNets] {
    if {![regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] -> name] || $name ne $root} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend buffers [$iterm getInst] }
    }
  }
  return $buffers
}
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_tree_buffer $inst]} {
      lappend buffers $inst
    } elseif {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {![llength $buffers] || ![llength $registers]} continue
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach candidates [list $buffers [tree_leaf_buffers [tree_root $net]]] {
      set best_distance 1e12
      foreach buffer $candidates {
        if {![has_room [output_net $buffer]]} continue
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} {
          set best $buffer
          set best_distance $distance
        }
      }
      if {$best ne ""} break
    }
    if {$best eq ""} {
      error "cts: no leaf of the tree of [$net getName] has room for [[$iterm getInst] getName]"
    }
    set leaf [output_net $best]
    $iterm disconnect
    $iterm connect $leaf
    puts [format "cts: %s moved from %s to %s" [[$iterm getInst] getName] [$net getName] [$leaf getName]]
    incr moved
  }
}
puts "cts: $moved registers moved to the leaf level"

# Give each memory its own buffer beside its clock pins, driven from the parent of the nearest leaf of the
# ungated register tree (named after clk_regs). The memory is then at the leaf level of the tree, and its
# 50 fF of clock pins load no leaf net. The leaves of the clock gates' trees would gate the memories too.
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
set leaves {}
foreach net [$block getNets] {
  if {[regexp {^clknet_leaf_[0-9]+_clk_regs$} [$net getName]]} {
    set driver [[driver_iterm $net] getInst]
    lappend leaves [list $driver [$driver getLocation]]
  }
}
set memories [dict create]
foreach item $memory_pins {
  dict lappend memories [[lindex $item 0] getInst] [lindex $item 0]
}
dict for {memory iterms} $memories {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf driver location
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} { set parent [$iterm getNet] }
  }
  set name clkbuf_memory_[regsub -all {[^A-Za-z0-9]+} [$memory getName] _]
  set buffer [odb::dbInst_create $block [$best getMaster] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $parent }
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s (%s) from %s, %.1f um from the leaf it mirrors" [$memory getName] \
    $name [[$best getMaster] getName] [$parent getName] [ord::dbu_to_microns $best_distance]]
}

# Split each leaf whose registers spread wider than leaf_split_span (half-perimeter of their box): a copy of
# the leaf buffer, driven from the same parent net, takes the half of the registers beyond the median of
# the box's longer side, and each buffer moves to the middle of its own registers. Both halves keep the
# leaf's depth in the tree. On dac-final-10 and -11 the tree builder left one leaf of the trim clock with
# 20 registers along 102 um of the north edge, which gave 100 ps of clock-pin slew at TT.
proc leaf_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}
proc centre {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sx $x
    incr sy $y
  }
  set n [llength $iterms]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}
set split 0
if {[info exists leaf_split_span]} {
  set limit [ord::microns_to_dbu $leaf_split_span]
  set pending {}
  foreach net [$block getNets] {
    if {[string match clknet_leaf_* [$net getName]]} { lappend pending $net }
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set driver [driver_iterm $net]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    if {[llength $sinks] < 4} continue
    lassign [leaf_span $sinks] dx dy
    if {$dx + $dy <= $limit} continue
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set keyed {}
    foreach iterm $sinks {
      lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set near [lmap item [lrange $keyed 0 [expr {$half - 1}]] {lindex $item 1}]
    set far [lmap item [lrange $keyed $half end] {lindex $item 1}]
    set buffer [$driver getInst]
    set parent NULL
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} { set parent [$iterm getNet] }
    }
    set name [$buffer getName]_split$split
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    set copy_net [odb::dbNet_create $block [$net getName]_split$split]
    $copy_net setSigType CLOCK
    foreach iterm [$copy getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $parent }
      if {[$iterm isOutputSignal]} { $iterm connect $copy_net }
    }
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $copy_net
    }
    lassign [centre $near] x y
    $buffer setLocation $x $y
    lassign [centre $far] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    puts [format "cts: %s split (%.1f um by %.1f um, %d registers): %s takes %d" [$net getName] \
      [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy] [llength $sinks] $name [llength $far]]
    lappend pending $net $copy_net
    incr split
  }
}
puts "cts: $split leaves split"

# Legalize the tree
set_propagated_clock [all_clocks]
repair_clock_nets

# Build the level's own trunk to its partitions
if {[llength $block_clock_pins]} {
  source flow/$design/trunk.tcl
}
detailed_placement
estimate_parasitics -placement
report_stage cts_tree

# Source the constraints again, so that the port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_strict_sdc flow/constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
apply_boundary_hold_margin
estimate_parasitics -placement
report_stage cts_budgets

# Repair setup, then hold at both corners with a margin. Hold is also repaired with the test controls
# free, so that the chains' shift paths get their buffers.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
foreach port $test_controls {
  unset_case_analysis [get_ports $port]
}
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
foreach port $test_controls {
  set_case_analysis 0 [get_ports $port]
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_stage cts
report_corners $out/reports cts

write_db $out/4_cts.odb
