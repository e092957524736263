# Port registers

# The first flops on a port's net, forward from an input or backward from an output, through
# buffers and inverters and at most one other gate, such as the AND of a synchronous reset.
# Returns {gates flop cells} lists, where cells are the gates between the pin and the flop.
proc port_flops {net forward {depth 0} {gates 0} {path {}}} {
  set found {}
  if {$net eq "NULL" || $depth > 4} { return $found }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] == $forward} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set buffer [regexp {^(BUF|INV|HB)} $master]
    if {[regexp {^(SDF|DFF)} $master]} {
      lappend found [list $gates $inst $path]
    } elseif {$buffer || $gates == 0} {
      foreach pin [$inst getITerms] {
        set other [$pin getNet]
        if {[$pin getSigType] in {POWER GROUND} || $other eq "NULL" || $other eq $net} continue
        if {[$pin isOutputSignal] != $forward} continue
        lappend found {*}[port_flops $other $forward [expr {$depth + 1}] [expr {$gates + !$buffer}] [concat $path $inst]]
      }
    }
  }
  return $found
}

# Move each port's registers next to its pin, inside the core, before legalization. The
# partition's ports are registered on both sides of its edge, and the budgets of the level
# above assume a register within a few microns of each pin. Where more than eight flops
# share the nearest level, only the one nearest the pin moves.
proc place_port_registers {skip inset} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [ord::microns_to_dbu $inset]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $skip} continue
    set found [port_flops [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}]]
    if {[llength $found] == 0} continue
    set nearest [lindex [lsort -integer -index 0 $found] 0 0]
    set chains [lmap entry $found {expr {[lindex $entry 0] == $nearest ? [lrange $entry 1 2] : [continue]}}]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[llength $chains] > 8} {
      set chains [lrange [lsort -command [list closer_to $x $y] $chains] 0 0]
    }
    set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]

    # Move the flops with the port buffer and any gate between them
    set cells {}
    foreach chain $chains {
      lassign $chain flop path
      lappend cells $flop {*}$path
    }
    foreach inst [lsort -unique $cells] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  return $moved
}

proc closer_to {x y first second} {
  lassign [[lindex $first 0] getLocation] first_x first_y
  lassign [[lindex $second 0] getLocation] second_x second_y
  set first_distance [expr {abs($first_x - $x) + abs($first_y - $y)}]
  set second_distance [expr {abs($second_x - $x) + abs($second_y - $y)}]
  return [expr {$first_distance < $second_distance ? -1 : $first_distance > $second_distance}]
}
