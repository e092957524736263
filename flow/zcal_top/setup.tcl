# Top settings

# Synthesis
set synth_blackboxes {zcal_dac}
# The bus pipelines' registers, kept apart: each pipeline drives its own partition
set synth_keep_registers {{*u_pipe*}}
set synth_period_ps 909
set synth_flavours {LVT RVT SLVT}
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load 3.9
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# Floorplan
set hard_blocks {zcal_dac}
set outline_grid 0.96
set core_margin 0.54
set west_column 70.08
set partition_channel 10.56
set east_margin 1.92
set south_strip 28.8
# A band of rows above the partitions holds the port buffers of the observation and trim pins
set north_margin 4.8
set halo_pin 5.0
set halo_side 2.0
set pin_layer M5
set side_pin_layer M4
set pin_depth 0.3
set reserved_layers {M6 M7}
set tap_distance 25

# Power grid. M8 and M9 carry the partitions' current across the die as VDD and VSS straps of
# 1.92 um, 1.08 um apart (the deck's widest wire is 2 um, and wires over 1 um long keep 1 um apart).
# M6 and M7 straps stand on the free tracks of every second span between reserved tracks: the top's
# current reaches each partition's M6 pins from them.
set strap_m5 {width 0.12 spacing 0.072 pitch 4.8 offset 1.2}
set strap_group_pitch 0.64
set upper_straps {
  M8 {width 1.92 spacing 1.08 pitch 6.0 offset 2.0}
  M9 {width 1.92 spacing 1.08 pitch 6.0 offset 4.0}
}
set via_cut_pitch {M5 0.1 M6 0.1 M7 0.2 M8 0.24}
set grid_pin_layer M9

# Placement
set unstitched_ports {scan_out*}

# Scan chains: scan_in and scan_out index, clock
set scan_chains {16 clk 17 clk 18 pclk}
set test_controls {scan_en test_mode}
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.60
set place_repair_timing 1
