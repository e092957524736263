# Stitched netlist with a broken chain

# Feed the first scan flop by name from its own output, as before stitching, so that
# scripts/scan_shift.sh must fail on the chain that holds it.
read_db $::env(DB)
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [list [$inst getName] $inst]
  }
}
set flop [lindex [lsort -index 0 $flops] 0 1]
set si [$flop findITerm SI]
$si disconnect
$si connect [[$flop findITerm QN] getNet]
puts "bad chain: [$flop getName] fed from its own QN"
write_verilog $::env(BAD_NETLIST)
