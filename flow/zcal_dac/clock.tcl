# Partition clock tree and repair settings

# Tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set trunk_layers M5-M6
set clock_wire_layer M5
set trunk_buffer_distance 60
set sink_cluster_size 24
set sink_cluster_diameter 30
# Leaves whose registers spread wider than this (half-perimeter) are split in two after the tree is built
set leaf_split_span 60
set clock_ndr full

# Memories hung on the register tree after it is built
set memory_clock_pins {rclk wclk clk}

# Repair
set setup_margin 10
set hold_margin 10
# Hold is repaired with 20 ps to spare on global-route parasitics, because extraction came out 12 ps below
# them on the bank write-address paths into the memories. The tree stage keeps 10 ps: at 20 its repair
# reached the resizer's buffer limit (RSZ-0060).
set route_hold_margin 20

# Routing
set route_layers M2-M6
set layer_adjustments {M2 0.45 M3 0.35 M4 0.25 M5 0.2 M6 0.2}
set filler_cells {FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
set droute_iterations 64
set route_gate -30
