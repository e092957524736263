# Floorplan with a turned bank

# Turn the first west bank to R0 and push a twiddle pin to the north edge, so that
# scripts/check_floorplan.tcl must fail on bank_columns and pin_sides.
read_db $::env(DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}
set pin [lindex [[$block findBTerm {twd_wr}] getBPins] 0]
set box [$pin getBBox]
set die [$block getDieArea]
$pin setPlacementStatus PLACED
foreach shape [$pin getBoxes] {
  odb::dbBox_destroy $shape
}
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] [$box xMin] [expr {[$die yMax] - [$box dy]}] [$box xMax] [$die yMax]
write_db $::env(BAD_DB)
