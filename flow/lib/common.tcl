# Shared OpenROAD setup

set design $::env(DESIGN)
set build_root [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set out $build_root/$design
source flow/lib/kit.tcl
source flow/$design/setup.tcl
file mkdir $out/reports

# Read the physical views
proc read_physical_views {} {
  global tech_lef cell_lefs macro_lefs hard_blocks build_root
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach block $hard_blocks {
    read_lef $build_root/$block/$block.lef
  }
}

# Read Liberty at the slow and fast corners, kit cells first so that the units are ps and fF
proc read_timing_views {} {
  global macro_libs hard_blocks build_root

  # Silence the kit's known Liberty quirks: arcs from output pins, and FF arcs that SS lacks
  suppress_message STA 1212
  suppress_message STA 1111
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [kit_libs $corner] {
      read_liberty -corner $corner $lib
    }
    foreach lib $macro_libs {
      read_liberty -corner $corner $lib
    }
    foreach block $hard_blocks {
      read_liberty -corner $corner $build_root/$block/${block}_[string tolower $corner].lib
    }
  }

  # Keep repair to the cells that synthesis may use
  set_dont_use $::synth_dont_use
}

# Scan flops, clock gates and every cell with five or more LEF pins, supply pins included, get padding
proc is_padded {master} {
  set name [$master getName]
  return [expr {[$master isCore] && ([llength [$master getMTerms]] >= 5 || [string match SDF* $name] || [string match ICG* $name])}]
}

# Pad those cells by one site each side
proc apply_padding {} {
  set padded {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[is_padded $master]} {
        lappend padded [$master getName]
      }
    }
  }
  set_placement_padding -masters $padded -left 1 -right 1
  return [llength $padded]
}

# Outline, rows and tracks, with the core inset by a margin
proc make_outline {width height margin} {
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
  source $::kit_dir/openRoad/make_tracks.tcl
}

# Block one track in five on each layer, counted from the die origin, so that every level shares the grid
proc block_reserved_tracks {layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count 0
  foreach name $layers {
    set layer [[ord::get_db_tech] findLayer $name]
    set grid [$block findTrackGrid $layer]
    set half [expr {[$layer getWidth] / 2}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set positions [$grid getGridY]
    } else {
      set positions [$grid getGridX]
    }
    set pitch [expr {[lindex $positions 1] - [lindex $positions 0]}]
    foreach position $positions {
      if {($position - [lindex $positions 0]) / $pitch % 5 != 0} continue
      if {[$layer getDirection] eq "HORIZONTAL"} {
        odb::dbObstruction_create $block $layer [$die xMin] [expr {$position - $half}] [$die xMax] [expr {$position + $half}]
      } else {
        odb::dbObstruction_create $block $layer [expr {$position - $half}] [$die yMin] [expr {$position + $half}] [$die yMax]
      }
      incr count
    }
  }
  return $count
}

# Port names that match a pattern, in bit order
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Spread pins evenly along one edge between two positions, centred on the layer's tracks
proc place_edge_pins {names edge from to layer depth} {
  set count [llength $names]
  if {$count == 0} return
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set along_x [expr {$edge eq "north" || $edge eq "south"}]
  set positions [expr {$along_x ? [$grid getGridX] : [$grid getGridY]}]
  set pitch [ord::dbu_to_microns [expr {[lindex $positions 1] - [lindex $positions 0]}]]
  set first [ord::dbu_to_microns [lindex $positions 0]]
  set step [expr {double($to - $from) / $count}]
  if {$step < $pitch} {
    error "place_edge_pins: $count pins do not fit between $from and $to on the $edge edge"
  }
  set width [ord::dbu_to_microns [$tech_layer getWidth]]
  switch $edge {
    north { set across [expr {[ord::dbu_to_microns [$die yMax]] - $depth / 2}] }
    south { set across [expr {[ord::dbu_to_microns [$die yMin]] + $depth / 2}] }
    east { set across [expr {[ord::dbu_to_microns [$die xMax]] - $depth / 2}] }
    west { set across [expr {[ord::dbu_to_microns [$die xMin]] + $depth / 2}] }
  }
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$first + round(($along - $first) / $pitch) * $pitch}]
    if {$along_x} {
      place_pin -pin_name $name -layer $layer -location [list $along $across] -pin_size [list $width $depth]
    } else {
      place_pin -pin_name $name -layer $layer -location [list $across $along] -pin_size [list $depth $width]
    }
    incr index
  }
}

# Merge buses so that each keeps its bit order and all of them spread over the same span
proc interleave {args} {
  set keyed {}
  foreach names $args {
    set count [llength $names]
    set index 0
    foreach name $names {
      lappend keyed [list [expr {($index + 0.5) / $count}] $name]
      incr index
    }
  }
  return [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
}

# Instances of one master, in name order
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

# Read an SDC in which every object query must match something
proc read_strict_sdc {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [format {
      set found [::loose_%1$s {*}$args]
      if {![llength $found]} {
        error "sdc: %1$s $args matches nothing"
      }
      return $found
    } $query]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    error $message
  }
}

# Raise the hold uncertainty at the top's registers that capture a partition output. A partition's timing
# view has one delay for each arc, the late one, so the top's own repair sees its outputs later than flat
# timing does (14 ps at FF and 25 ps at SS on clk to rsp_data[13], top-final-5). Flow only: sign-off keeps
# the constraints' uncertainty.
proc apply_boundary_hold_margin {} {
  global hard_blocks boundary_hold_uncertainty
  if {![llength $hard_blocks]} {
    return
  }

  # Walk forward from the partitions' outputs through combinational cells to the first registers
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $hard_blocks} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set seen [dict create]
  set registers [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        dict set registers [$inst getName] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set clock_pins {}
  foreach name [dict keys $registers] {
    set clock_pins [concat $clock_pins [get_pins -of_objects [get_cells $name] -filter "is_clock == 1"]]
  }
  set_clock_uncertainty -hold $boundary_hold_uncertainty $clock_pins
  puts "boundary: hold uncertainty $boundary_hold_uncertainty ps at [llength $clock_pins] registers fed by partition outputs"
}

# Keep a site free beside the padded cells that the clock trunk has fixed. The legalizer leaves a fixed
# cell's padding out when it places a movable neighbour, so each movable cell that ends up closer than
# a site to one gets padding of its own, and the rows are legalized again.
proc pad_fixed_neighbours {} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set crowded {}
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set index 1} {$index < [llength $cells]} {incr index} {
      lassign [lindex $cells [expr {$index - 1}]] left_low left_high left
      lassign [lindex $cells $index] right_low right_high right
      set needed [expr {$site * ([is_padded [$left getMaster]] + [is_padded [$right getMaster]])}]
      if {$right_low - $left_high >= $needed} continue
      foreach {fixed other} [list $left $right $right $left] {
        if {[$fixed getPlacementStatus] eq "FIRM" && [is_padded [$fixed getMaster]]
            && [$other getPlacementStatus] eq "PLACED"} {
          lappend crowded [$other getName]
        }
      }
    }
  }
  if {[llength $crowded]} {
    set_placement_padding -instances [get_cells $crowded] -left 1 -right 1
    detailed_placement
  }
  puts "route: [llength $crowded] cells beside fixed padded cells given padding"
}

# The trunk stage put each pin drop in a routing cell that holds one of the pin's access points, for the
# cell edge that it stored. A global router grid of another edge would let the detailed router stop on a
# pin whose drop lies in a worker without its access points (DRT-1231).
proc check_trunk_gcell {} {
  set block [ord::get_db_block]
  set property [odb::dbIntProperty_find $block zcal_trunk_gcell]
  if {$property eq "NULL" || $property eq ""} {
    error "route: the trunk stage stored no routing cell edge"
  }
  set xs [[$block getGCellGrid] getGridX]
  set ys [[$block getGCellGrid] getGridY]
  set edge [$property getValue]
  foreach grid [list $xs $ys] {
    if {[lindex $grid 1] - [lindex $grid 0] != $edge || [lindex $grid 0] != 0} {
      error "route: global routing cells of [expr {[lindex $grid 1] - [lindex $grid 0]}] dbu, the trunk was drawn for $edge"
    }
  }
  puts "route: global routing cells of $edge dbu, as the trunk was drawn for"
}
