# Timing ECO on the routed partition

# Close the hold misses that flavour swaps leave with delay cells, routing only the touched nets again
set eco_hold_buffers 1

source flow/lib/eco.tcl
