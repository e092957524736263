# Supply stripe on a reserved track

# Add a short VDD stripe on M6 centred on the first reserved track of the grid, so that
# scripts/check_rules.py must count one wire on a reserved track.
read_db $::env(DB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M6]
set track [lindex [[$block findTrackGrid $layer] getGridY] 0]
set half [expr {[$layer getWidth] / 2}]
set core [$block getCoreArea]
set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $wire $layer [$core xMin] [expr {$track - $half}] [expr {[$core xMin] + 2000}] [expr {$track + $half}] STRIPE
write_db $::env(BAD_DB)
