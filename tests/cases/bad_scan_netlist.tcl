# Stitched netlist with a broken chain

# Feed the first scan flop of the level by name from its own output, as before stitching, so that
# scripts/scan_shift.sh must fail on the chain that holds it. Works on a netlist alone: the top reads
# the partition's abstract, so that its flops stay out of reach and the top's own chain breaks.
source flow/lib/kit.tcl
set netlist $::env(NETLIST)
set level [expr {[catch {exec grep -q "^module zcal_top" $netlist}] ? "zcal_dac" : "zcal_top"}]

# Read the level's netlist over the physical views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {$level eq "zcal_top"} {
  read_lef build/zcal_dac/zcal_dac.lef
}
suppress_message ORD 2011
read_verilog $netlist
link_design $level
puts "bad chain: $level linked from $netlist"

# Break the chain at the first scan flop
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [list [$inst getName] $inst]
  }
}
if {![llength $flops]} {
  puts "FAIL no scan flop in $netlist"
  exit 1
}
set flop [lindex [lsort -index 0 $flops] 0 1]
set si [$flop findITerm SI]
$si disconnect
$si connect [[$flop findITerm QN] getNet]
puts "bad chain: [$flop getName] fed from its own QN"
write_verilog $::env(BAD_NETLIST)
