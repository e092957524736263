# Top outline, partitions, measurement RAMs and pins

set block [ord::get_db_block]
set partitions [instances_of zcal_dac]
set rams [instances_of fakeram_256x64]
if {[llength $partitions] != 4 || [llength $rams] != 4} {
  error "floorplan: expected 4 partitions and 4 RAMs, found [llength $partitions] and [llength $rams]"
}

# Size the outline around a row of four partitions, a west column and a south strip
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
set die_width [format %.3f [expr {$west_column + 4 * $partition_width + 3 * $partition_channel + $east_margin}]]
set die_height [format %.3f [expr {$south_strip + $partition_height + $north_margin}]]
puts "floorplan: outline $die_width by $die_height um"
make_outline $die_width $die_height $core_margin
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Partitions in DAC order along the north edge, on the shared 0.96 um grid
set pitch [expr {$partition_width + $partition_channel}]
set index 0
foreach inst $partitions {
  set x [expr {$west_column + $index * $pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $south_strip] -orientation R0
  incr index
}

# Snap macro origins up to the M4 pitch so that their pins sit on tracks
proc on_m4 {value} {
  return [expr {ceil($value / 0.048 - 1e-6) * 0.048}]
}

# Measurement RAMs as a 2 by 2 block at the top of the west column, pin edges facing the logic between them
set ram_width [ord::dbu_to_microns [[[lindex $rams 0] getMaster] getWidth]]
set ram_height [ord::dbu_to_microns [[[lindex $rams 0] getMaster] getHeight]]
set upper_y [expr {[on_m4 [expr {$core_top - $ram_height}]] - 0.048}]
set lower_y [expr {[on_m4 [expr {$upper_y - $ram_height - 2 * $halo_side}]] - 0.048}]
set east_x [expr {round(($west_column - $halo_side - $ram_width) / 0.054 - 0.5) * 0.054}]
foreach inst $rams x [list $core_left $core_left $east_x $east_x] y [list $upper_y $lower_y $upper_y $lower_y] \
    orient {MY MY R0 R0} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# North edge: each DAC's observation and trim pins straight above the partition's own pins
set pin_width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $pin_layer] getWidth]]
set top_edge [expr {$die_height - $pin_depth / 2}]
set index 0
foreach inst $partitions {
  set origin [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
  foreach mterm [$partition_master getMTerms] {
    set name [$mterm getName]
    if {![regexp {^(obs|trim)_(.*)$} $name -> bus rest]} continue
    set box [$mterm getBBox]
    set x [expr {$origin + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    place_pin -pin_name $bus${index}_$rest -layer $pin_layer -location [list $x $top_edge] \
      -pin_size [list $pin_width $pin_depth]
  }
  incr index
}

# West edge, below the RAMs: resets, the APB port, the interrupt and the tone request
set west_pins [concat rst_n presetn pclk apb_sel apb_enable apb_write [ports_matching apb_addr*] \
  [ports_matching apb_wdata*] [ports_matching apb_rdata*] apb_ready apb_slverr irq \
  [ports_matching tone_select*] tone_enable]
place_edge_pins $west_pins west 1.0 [expr {$lower_y - $halo_side}] $side_pin_layer $pin_depth

# South edge: the clock at the southwest corner, the top's own chains and test controls under the
# west column, and each partition's chains under that partition
place_edge_pins clk south 1.0 2.0 $pin_layer $pin_depth
set own_chains [list scan_en test_mode scan_in\[16\] scan_in\[17\] scan_in\[18\] scan_out\[16\] scan_out\[17\] scan_out\[18\]]
place_edge_pins $own_chains south 4.0 [expr {$west_column - 4.0}] $pin_layer $pin_depth
set index 0
foreach inst $partitions {
  set origin [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
  set chains {}
  for {set bit [expr {4 * $index}]} {$bit < 4 * $index + 4} {incr bit} {
    lappend chains scan_in\[$bit\] scan_out\[$bit\]
  }
  place_edge_pins $chains south [expr {$origin + $partition_width - 20.0}] [expr {$origin + $partition_width - 4.0}] \
    $pin_layer $pin_depth
  incr index
}
