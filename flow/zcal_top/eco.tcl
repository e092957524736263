# Timing ECO on the routed top

# Hold margin on paths from the top's input ports. The port budgets count from the mean clock arrival
# over the level's registers, which in the flat design takes in the partitions' registers as well: on
# top-12, whose registers were clocked after the partitions', the flat design read hold from scan_en
# 11.3 ps worse at FF than the top's own sign-off on the same pin.
set eco_port_hold_margin 12

source flow/lib/eco.tcl
