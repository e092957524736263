# Settings of the partition's timing views, read by flow/lib/views.tcl and scripts/partition_clock_slew.tcl.
# A file of its own, so that a new figure rewrites the views only, not the layout.

# Clock slew at the partitions' clk pins in the routed top, rise, mean of the four, in ps (top-final-8,
# scripts/partition_clock_slew.tcl; top-final-6 gave 64.2, 55.5 and 57.7)
set view_clock_slew {SS 69.9 FF 60.4 TT 62.8}
