# Floorplan, power grid and scan replacement

source flow/lib/common.tcl

# Read the netlist
read_physical_views
read_verilog $out/1_synth.v
link_design $design

# Size the outline, place macros and pins from the level's data flow
source flow/$design/floorplan.tcl

# Insert taps and end caps, cutting rows around the macros. The SRAMs have their pins on a vertical
# edge, so the wider pin halo goes left and right and the narrow one above and below.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_pin -halo_width_y $halo_side

# Block the reserved tracks
puts "floorplan: [block_reserved_tracks $reserved_layers] reserved tracks blocked on $reserved_layers"

# Build the power grid
source flow/lib/pdn.tcl

# Swap flops for scan flops
source flow/lib/scan.tcl

# Check macros and supplies
set failures 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    puts "floorplan: macro [$inst getName] is not fixed"
    incr failures
  }
}
if {$failures} {
  error "floorplan: $failures macros left unplaced"
}

write_db $out/2_floorplan.odb
