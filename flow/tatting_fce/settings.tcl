# floorplan
# Widths across the die, south to north: strip, south row, spine, north row,
# strip; west to east: end block, four partitions with a channel between
# each pair, end block. Each is a whole number of rows or of 0.432 um, the
# step on which both the site grid and the M5 tracks repeat, so every
# partition lands on the grid and its pins on the top's tracks.
set partition_master fce_partition
set strip_width 4.32
set spine_width 9.72
set channel_width 4.32
set end_width 9.936
set die_margin_x 0.432
set die_margin_y 0.54
set grid_step_x 0.432
set row_height 0.27
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# The partitions keep the middle third of every 6.48 um of M6 free, counted
# from their own lower edge. The pattern is symmetric within a period, so it
# is the same for the mirrored south row.
set band_pitch 6.48
set band_offset 2.16
set band_height 2.16

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_spacing 0.384
set west_ports {s_axi_* axi_phase rst_n tck tms tdi tdo trst_n scan_en}
set east_ports {rec_valid rec_data* rec_ready}

# scan
set scan_chains 4
set first_top_chain 32
set plain_patterns {u_tap.* u_test.*}
set lockup_master DLLx1_ASAP7_75t_R
set scan_bin_width 5.0

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m7_width 0.544
set m7_pitch 10.8
set m8_width 1.6
set m9_width 1.6
set bump_pitch 50.0

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# placement
set place_density 0.75
set port_buffer_cell BUFx3_ASAP7_75t_R
