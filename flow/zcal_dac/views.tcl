# Settings of the partition's timing views, read by flow/lib/views.tcl and scripts/partition_clock_slew.tcl.
# A file of its own, so that a new figure rewrites the views only, not the layout.

# Clock slew at the partitions' clk pins in the routed top, rise, mean of the four, in ps (top-final-6,
# scripts/partition_clock_slew.tcl)
set view_clock_slew {SS 64.2 FF 55.5 TT 57.7}
