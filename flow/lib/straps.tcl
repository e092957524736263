# Track straps, upper straps and their vias

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
array set supply_wire {}
foreach name {VDD VSS} {
  set supply_wire($name) [lindex [[$block findNet $name] getSWires] 0]
}

# Hardened blocks, as rectangles in dbu, with the highest layer that they use
set block_areas {}
foreach block_name $hard_blocks {
  foreach inst [instances_of $block_name] {
    set box [$inst getBBox]
    lappend block_areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Split a line across the core into the pieces that stay clear of the hardened blocks
proc clear_pieces {horizontal position low high clearance} {
  global block_areas
  set pieces [list [list $low $high]]
  foreach area $block_areas {
    lassign $area x1 y1 x2 y2
    if {$horizontal} {
      if {$position < $y1 - $clearance || $position > $y2 + $clearance} continue
      set cut [list [expr {$x1 - $clearance}] [expr {$x2 + $clearance}]]
    } else {
      if {$position < $x1 - $clearance || $position > $x2 + $clearance} continue
      set cut [list [expr {$y1 - $clearance}] [expr {$y2 + $clearance}]]
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece from to
      if {[lindex $cut 0] > $from} { lappend kept [list $from [expr {min($to, [lindex $cut 0])}]] }
      if {[lindex $cut 1] < $to} { lappend kept [list [expr {max($from, [lindex $cut 1])}] $to] }
    }
    set pieces [lmap piece $kept {expr {[lindex $piece 1] - [lindex $piece 0] > 0 ? $piece : [continue]}}]
  }
  return $pieces
}

# Draw one strap of a net along its whole length, less the pieces over hardened blocks where asked
proc draw_strap {net layer_name centre width avoid_blocks} {
  global supply_wire core tech
  set layer [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set half [expr {$width / 2}]
  if {$horizontal} {
    set low [$core xMin]
    set high [$core xMax]
  } else {
    set low [$core yMin]
    set high [$core yMax]
  }
  set pieces [list [list $low $high]]
  if {$avoid_blocks} {
    set pieces [clear_pieces $horizontal $centre $low $high 400]
  }
  foreach piece $pieces {
    lassign $piece from to
    if {$horizontal} {
      odb::dbSBox_create $supply_wire($net) $layer $from [expr {$centre - $half}] $to [expr {$centre + $half}] STRIPE
    } else {
      odb::dbSBox_create $supply_wire($net) $layer [expr {$centre - $half}] $from [expr {$centre + $half}] $to STRIPE
    }
  }
}

# Minimum-width straps beside the reserved tracks: VDD on the track above one, VSS on the track below the next.
# The partitions own M1 to M6, so straps on those layers stop short of them.
foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
    set low [$core yMin]
    set high [$core yMax]
  } else {
    set positions [$grid getGridX]
    set low [$core xMin]
    set high [$core xMax]
  }
  set spans_per_group [expr {round($strap_group_pitch * $units / (5 * ([lindex $positions 1] - [lindex $positions 0])))}]
  set avoid [expr {[string range $layer_name 1 end] <= 6}]
  set count 0
  for {set index 0} {$index + 5 < [llength $positions]} {incr index 5} {
    if {($index / 5) % $spans_per_group != 0} continue
    foreach net {VDD VSS} slot {1 4} {
      set centre [lindex $positions [expr {$index + $slot}]]
      if {$centre - [$layer getWidth] < $low || $centre + [$layer getWidth] > $high} continue
      draw_strap $net $layer_name $centre [$layer getWidth] $avoid
      incr count
    }
  }
  puts "straps: $count on $layer_name"
}

# Wide straps of the top, VDD and VSS in pairs
foreach {layer_name settings} $upper_straps {
  set layer [$tech findLayer $layer_name]
  set width [expr {round([dict get $settings width] * $units)}]
  set spacing [expr {round([dict get $settings spacing] * $units)}]
  set pitch [expr {round([dict get $settings pitch] * $units)}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set low [$core yMin]
    set high [$core yMax]
  } else {
    set low [$core xMin]
    set high [$core xMax]
  }
  for {set start [expr {$low + round([dict get $settings offset] * $units)}]} {$start + 2 * $width + $spacing < $high} {incr start $pitch} {
    draw_strap VDD $layer_name [expr {$start + $width / 2}] $width 0
    draw_strap VSS $layer_name [expr {$start + $width + $spacing + $width / 2}] $width 0
  }
}

# Supply shapes of a net on a layer, the hardened blocks' pins included, as rectangles in dbu
proc supply_shapes {net layer_name} {
  global supply_wire hard_blocks
  set shapes {}
  foreach box [$supply_wire($net) getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach block_name $hard_blocks {
    foreach inst [instances_of $block_name] {
      lassign [$inst getLocation] x y
      foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne $layer_name} continue
          lappend shapes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
  }
  return $shapes
}

# The metal pads of a via on two layers, as rectangles in dbu about its centre
proc via_pads {via lower upper} {
  set pads [dict create]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    dict set pads [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![dict exists $pads $lower] || ![dict exists $pads $upper]} {
    error "straps: via [$via getName] has no pad on $lower or $upper"
  }
  return [list [dict get $pads $lower] [dict get $pads $upper]]
}

# Whether a pad, moved to a via centre, lies inside a shape. A pad that stands out of the wire under it
# makes a step in the merged metal, which the kit's rules forbid on M4 to M7 (a wire may not bend).
proc pad_inside {pad x y shape} {
  lassign $pad px1 py1 px2 py2
  lassign $shape sx1 sy1 sx2 sy2
  return [expr {$x + $px1 >= $sx1 && $x + $px2 <= $sx2 && $y + $py1 >= $sy1 && $y + $py2 <= $sy2}]
}

# Drop single-cut vias on a grid over every crossing of a net's shapes on two neighbouring layers. A via
# stands only where both of its pads lie inside the shapes that it joins: where one strap ends inside
# the other, as pdngen's straps do in the channels between partitions, that crossing gets no via.
proc connect_layers {lower upper via_name cut_pitch} {
  global supply_wire tech units
  set via [$tech findVia $via_name]
  lassign [via_pads $via $lower $upper] lower_pad upper_pad
  set pitch [expr {round($cut_pitch * $units)}]
  set count 0
  set skipped 0
  foreach net {VDD VSS} {
    set upper_shapes [supply_shapes $net $upper]
    foreach low_shape [supply_shapes $net $lower] {
      lassign $low_shape ax1 ay1 ax2 ay2
      foreach high_shape $upper_shapes {
        lassign $high_shape bx1 by1 bx2 by2
        set x1 [expr {max($ax1, $bx1)}]
        set x2 [expr {min($ax2, $bx2)}]
        set y1 [expr {max($ay1, $by1)}]
        set y2 [expr {min($ay2, $by2)}]
        if {$x1 >= $x2 || $y1 >= $y2} continue
        set columns [expr {max(1, ($x2 - $x1) / $pitch)}]
        set rows [expr {max(1, ($y2 - $y1) / $pitch)}]
        set x0 [expr {($x1 + $x2) / 2 - ($columns - 1) * $pitch / 2}]
        set y0 [expr {($y1 + $y2) / 2 - ($rows - 1) * $pitch / 2}]
        for {set column 0} {$column < $columns} {incr column} {
          for {set row 0} {$row < $rows} {incr row} {
            set x [expr {$x0 + $column * $pitch}]
            set y [expr {$y0 + $row * $pitch}]
            if {![pad_inside $lower_pad $x $y $low_shape] || ![pad_inside $upper_pad $x $y $high_shape]} {
              incr skipped
              continue
            }
            odb::dbSBox_create $supply_wire($net) $via $x $y STRIPE
            incr count
          }
        }
      }
    }
  }
  puts "straps: $count vias $via_name between $lower and $upper, $skipped left out where a pad stands out of its strap"
}

set stack [concat M5 $reserved_layers [dict keys $upper_straps]]
foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
  set level [string range $lower 1 end]
  connect_layers $lower $upper VIA$level[expr {$level + 1}] [dict get $via_cut_pitch $lower]
}

# Supply pins on the top layer of the grid
set pin_layer [$tech findLayer $grid_pin_layer]
foreach net {VDD VSS} type {POWER GROUND} {
  set bterm [odb::dbBTerm_create [$block findNet $net] $net]
  $bterm setSigType $type
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  foreach shape [supply_shapes $net $grid_pin_layer] {
    odb::dbBox_create $bpin $pin_layer {*}$shape
  }
  $bpin setPlacementStatus FIRM
}
