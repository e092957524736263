# Partition settings

# Synthesis
set synth_blackboxes {}
set synth_period_ps 909
set synth_flavours {LVT RVT SLVT}
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load 3.9
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# Floorplan
set hard_blocks {}
set target_utilization 0.54
set outline_grid 0.96
set core_margin 0.54
set bank_south_gap 12.0
set north_band 10.0
set halo_pin 5.0
set halo_side 2.0
set pin_layer M5
set pin_depth 0.3
set reserved_layers {M6}
set tap_distance 25

# Power grid
set strap_m5 {width 0.12 spacing 0.072 pitch 4.8 offset 1.2}
set strap_group_pitch 1.28
set upper_straps {}
set via_cut_pitch {M5 0.1}
set grid_pin_layer M6

# Placement
set unstitched_ports {scan_out*}

# Scan chains: scan_in and scan_out index, clock
set scan_chains {0 clk 1 clk 2 clk 3 clk}
set test_controls {scan_en test_mode}
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.60
set correlator_density 0.85
set place_repair_timing 1
set port_register_inset 2.0
