# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $strap_m5 width] \
  -spacing [dict get $strap_m5 spacing] -pitch [dict get $strap_m5 pitch] \
  -offset [dict get $strap_m5 offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM pins on M4 reached from the M5 straps
set memories [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] getName] in $macro_names ? [[$inst getMaster] getName] : [continue]}
}]]
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories \
  -halo [list $halo_side $halo_side $halo_side $halo_side]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# The straps on the layers with reserved tracks and above are drawn by script, because pdngen shifts
# minimum-width straps off the tracks next to an obstruction and then finds no via for them
source flow/lib/straps.tcl
