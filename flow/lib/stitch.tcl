# Scan chain stitching

source flow/lib/common.tcl

read_db $out/3_place.odb
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Trace a clock pin back through clock gates and buffers to its clock port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} break
    set next "NULL"
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {CLK A}} { set next [$pin getNet] }
    }
    set net $next
  }
  return ""
}

# Collect the scan flops with their cell centres, by clock
set flops_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set clock [clock_port [$inst findITerm CLK]]
  dict lappend flops_of $clock [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
dict for {clock members} $flops_of {
  puts "stitch: [llength $members] scan flops on '$clock'"
}
if {[dict exists $flops_of ""]} {
  error "stitch: [llength [dict get $flops_of {}]] scan flops without a clock port"
}

# Start and end each chain on the flop of its clock nearest its scan pin, so that every scan port has a
# register beside it like any other port. A synchronizer's first stage never ends a chain.
proc pin_centre {port} {
  set box [[lindex [$port getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc take_nearest {clock port} {
  global flops_of
  set flops [dict get $flops_of $clock]
  lassign [pin_centre $port] px py
  set best -1
  set best_distance 1e12
  set index 0
  foreach flop $flops {
    lassign $flop x y inst
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance && ![string match *first_q_reg* [$inst getName]]} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  dict set flops_of $clock [lreplace $flops $best $best]
  return [lindex $flops $best 2]
}
set heads [dict create]
set tails [dict create]
dict for {chain clock} $scan_chains {
  dict set heads $chain [take_nearest $clock [$block findBTerm "scan_in\[$chain\]"]]
  dict set tails $chain [take_nearest $clock [$block findBTerm "scan_out\[$chain\]"]]
}

# Split each clock's flops into vertical strips of equal count, west to east, one chain each. Inside a
# strip the chain climbs the western half and comes down the eastern half in bands of eight rows, so
# both of its ends lie near the south edge, where the scan pins are.
set band [expr {round(8 * 0.27 * $units)}]
set core [$block getCoreArea]
set chains [dict create]
foreach clock [lsort -unique [dict values $scan_chains]] {
  set own [lsort -integer [dict keys [dict filter $scan_chains value $clock]]]
  set by_x [lsort -integer -index 0 [dict get $flops_of $clock]]
  set per_chain [expr {int(ceil(double([llength $by_x]) / [llength $own]))}]
  foreach chain $own strip_index [lsearch -all $own *] {
    set strip [lrange $by_x [expr {$strip_index * $per_chain}] [expr {($strip_index + 1) * $per_chain - 1}]]
    set middle [lindex $strip [expr {[llength $strip] / 2}] 0]
    set keyed {}
    foreach flop $strip {
      lassign $flop x y inst
      set row [expr {($y - [$core yMin]) / $band}]
      set rising [expr {$x < $middle}]
      set height [expr {$rising ? $row : 100000 - $row}]
      set across [expr {$row % 2 == $rising ? $x : -$x}]
      lappend keyed [list [expr {1 - $rising}] $height $across $inst]
    }
    set ordered [lsort -integer -index 2 $keyed]
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    dict set chains $chain [concat [dict get $heads $chain] [lmap item $ordered {lindex $item 3}] [dict get $tails $chain]]
  }
}
foreach clock [dict keys $flops_of] {
  if {$clock ni [dict values $scan_chains]} {
    error "stitch: no chain for the [llength [dict get $flops_of $clock]] scan flops on '$clock'"
  }
}
puts "stitch: [dict size $chains] chains"

# Return the net on an instance pin, creating one when the pin is open
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# Place a buffer beside a port, between the port's net and a net of the chain
set scan_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
proc port_buffer {name port chain_net input_side} {
  global block core scan_buffer
  set buffer [odb::dbInst_create $block $scan_buffer $name]
  if {$input_side} {
    [$buffer findITerm A] connect [$port getNet]
    [$buffer findITerm Y] connect $chain_net
  } else {
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm Y] connect [$port getNet]
  }
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$core yMin]
  $buffer setPlacementStatus PLACED
}

# Stitch each chain: scan_in through its flops, every flop fed from the previous flop's QN, to scan_out
set tie_cells {}
set chain_file [open $out/3_scan_chains.txt w]
dict for {chain members} $chains {

  # Drive the first flop from scan_in through a port buffer
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  set head_net [odb::dbNet_create $block scan_head_$chain]
  port_buffer scan_in_buffer_$chain $in_port $head_net 1
  set previous $head_net

  foreach flop $members {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [pin_net $flop QN]
  }

  # Replace the tie that holds scan_out low with a port buffer from the last flop
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend tie_cells [$iterm getInst]
      $iterm disconnect
    }
  }
  port_buffer scan_out_buffer_$chain $out_port $previous 0

  puts $chain_file "chain $chain length [llength $members]"
  puts "stitch: chain $chain scan_in\[$chain\] to scan_out\[$chain\], [llength $members] flops"
}
close $chain_file
foreach tie $tie_cells {
  odb::dbInst_destroy $tie
}

# Remove buffers and inverters that fed only the placeholder scan inputs
set removed 0
while 1 {
  set idle {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([$net getITermCount] == 1 && [$net getBTermCount] == 0)} {
      lappend idle $inst
    }
  }
  if {![llength $idle]} break
  foreach inst $idle {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
foreach net [$block getNets] {
  if {[$net getITermCount] == 0 && [$net getBTermCount] == 0 && ![$net isSpecial]} {
    odb::dbNet_destroy $net
  }
}
puts "stitch: [llength $tie_cells] ties and $removed idle buffers removed"

# Legalize the port buffers
puts "stitch: [apply_padding] masters padded"
detailed_placement
check_placement -verbose
global_connect

write_db $out/3_scan.odb
write_verilog $out/3_scan.v
