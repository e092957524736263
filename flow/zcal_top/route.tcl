# Routing of the top: the shared routing script, with incremental global routing ended and started again
# ahead of the hold repair.
#
# Reason: during the setup repair, the incremental global router could not restore one net from its
# guides (GRT-0304), and the hold repair's first reroute then stopped on a negative edge usage at that
# net's gcell (GRT-0229, usage 65534). Ending the session routes every changed net again from a
# consistent state before the hold repair starts.
rename repair_timing repair_timing_unsplit
proc repair_timing {args} {
  if {"-hold" in $args} {
    global_route -end_incremental
    global_route -start_incremental
    puts "route: incremental global routing ended and started again ahead of the hold repair"
  }
  repair_timing_unsplit {*}$args
}
source flow/lib/route.tcl
