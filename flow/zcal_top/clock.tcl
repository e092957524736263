# Top clock tree and repair settings

# Register tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Clock nets may use M4 to M7. Held to M6 and M7 with their non-default rule, the 96 trim gates' trees
# and the other leaf nets of the west column overflowed global routing; the rule check counts any
# trunk segment that falls below M6.
set trunk_layers M4-M7
set clock_wire_layer M6
set trunk_buffer_distance 80
set sink_cluster_size 24
set sink_cluster_diameter 30
set clock_ndr full

# Memories hung on the register tree after it is built
set memory_clock_pins {clk}

# Trunk to the partitions along the middle of the south strip, repeated at most every 100 um
set trunk_y 14.4
set trunk_repeat 100.0
set trunk_buffer BUFx12f_ASAP7_75t_L
set branch_buffer BUFx16f_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
# The latest leaf of clk may end this far after the partitions' registers, and the other leaves are
# padded into a window this wide below it, in ps at SS on placement estimates
set late_allowance 20.0
set balance_window 25.0
set balance_rounds 8

# Repair. Hold is repaired with 20 ps to spare, since the route stage's global-route estimates were
# up to 20 ps kinder at FF than extraction. Slew and capacitance get a margin in percent after the trunk.
set setup_margin 10
set hold_margin 20
set slew_margin 20

# Routing
set route_layers M2-M7
set layer_adjustments {M2 0.45 M3 0.35 M4 0.25 M5 0.2 M6 0.2 M7 0.2}
set filler_cells {FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
set droute_iterations 64
# Detailed routing starts at a setup WNS of -50 ps or better on global-route parasitics: the ECO stage's
# flavour swaps recovered 46 ps on the routed top (top-eco-1)
set route_gate -50

# Hold uncertainty in the flow at the registers fed by partition outputs: the constraints' 8 ps and 30 ps
# for the partition views' late arcs
set boundary_hold_uncertainty 38

# The ECO stage closes the hold misses that flavour swaps leave with delay cells, routing only the
# touched nets again (flow/lib/eco_hold.tcl)
set eco_hold_buffers 1
