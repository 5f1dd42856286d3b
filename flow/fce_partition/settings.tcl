# floorplan
# Placement, the tree and repair grow the cell area after the scan swap by
# this factor (run p08: 6,459.6 um2 routed against 5,964.6 um2), and the
# specification's 54% is measured on the routed partition.
set utilization 0.54
set routed_growth 1.083
set aspect_ratio 2.0
set die_outline {181.872 84.24}
set die_margin_x 0.432
set die_margin_y 0.54
set sram_master fakeregfile_128x64
# The keep-out on the pin side leaves the router room to bring some 200
# wires down from M6 and M5 to each SRAM's M4 pins.
set sram_halo_x 2.16
set sram_halo_y 0.54
set sram_r0_shift 0.024
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# The top keeps the middle third of every 6.48 um of M6 for its own wires. The
# pattern is symmetric within a period, so it falls on the same lattice in the
# mirrored south row as long as the die height is a whole number of periods.
set band_pitch 6.48
set band_offset 2.16
set band_height 2.16

# pins, placed by flow/fce_partition/pin_placement.tcl and checked against
# these sides and layers
set outer_ports {desc_valid desc_data desc_ready keep_valid keep_len}
set test_ports {scan_en test_mode scan_in scan_out bist_run bist_done bist_fail}
set clock_ports {clk rst_n}
set test_corner_length 10.0
set clock_pin_window 4.0
set pin_layers_horizontal M4
set pin_layers_vertical M5
set pin_spacing 0.384

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
# At 5.4 um the M1 and M2 rails between straps carried most of the drop,
# 0.49% at a clock buffer (run p25a); at 2.7 um it fell to 0.21% (run p25b).
set m5_pitch 2.7
set m5_offset 0.3
set m6_width 0.288
set m6_vdd_centre 1.08
set m6_vss_centre 5.40
source flow/common/landing.tcl
set sram_m5_width 0.12
set sram_m5_pitch 1.536
set sram_m5_clearance 0.7
# Smaller than the row keep-out, so the core straps still reach the rails of
# the rows above and below each SRAM.
set sram_grid_halo_y 0.27

# routing layers
set signal_layers M2-M6
set clock_layers M4-M6

# placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*}
set place_density 0.62
set port_buffer_cell BUFx3_ASAP7_75t_R
set scan_chains 4
set scan_band_height 5.4
# The greedy order of run p09 took 4.36% of the routed wiring, against 4%;
# two-opt over stretches of 100 flops shortened that order by 15%.
set scan_order_window 100
set scan_order_passes 4
# A hop between registers of two clock gates took a hold buffer on most scan
# inputs (run p20: 3,056 hold buffers against 1,571 without the gates).
set scan_gate_penalty 2.0

# clock tree
set sram_clock_pin_names {rclk wclk}
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_sink_slew 60

# Repair before routing keeps 20 ps in hand for the routed wires, and hold
# repair 10 ps for the difference between this timing and flat timing at the
# top.
set setup_margin 20
set hold_margin 10

# routing
set route_setup_margin 10
set route_time_limit 2400
set filler_cells {DECAP*_ASAP7_75t_* FILLER*_ASAP7_75t_*}

# final stage
set physical_cells {TAPCELL_ASAP7_75t_R FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*}
set spef_corners {slow typical fast}

# ECO on the routed partition
set eco_setup_margin 0
set eco_hold_margin 0

# layout margins on the descriptor valid ports
# Flat timing takes the ports' budgets from the mean clock arrival of all the
# registers, partitions and top together; the top's sign-off takes them from
# the top's own registers through this partition's timing model. In runs p26
# and t30 the flat reference register was clocked 88.3 ps after
# u_ingress.in_flight[3] at SS, where the partition's own reference is 39.7
# ps after it, and the top's routed ECO put a hold buffer on desc*_valid
# ports (-4.8 ps at FF in trial t31a without them). Flat setup at SS then
# missed by 18.7 ps from desc_valid into in_flight[3], whose path had 20.2 ps
# in the partition alone. The layout stages therefore take desc_valid 40 ps
# later for setup, so that the in_flight path is built faster, and 20 ps
# earlier for hold, so that the short paths to skid_mask, hold_mask and
# desc_count take their hold buffers inside the partition rather than on the
# top's port wire. Sign-off and the timing views read the constraints as
# they are.
set descriptor_setup_margin 40
set descriptor_hold_margin 20
rename read_constraints read_constraints_as_given
proc read_constraints {} {
  read_constraints_as_given
  set valid_ports [get_ports desc_valid*]
  set reference [at_mean_arrival clk]
  set_input_delay {*}$reference -max [expr {$::descriptor_in + $::descriptor_setup_margin}] $valid_ports
  set_input_delay {*}$reference -min [expr {$::early_delay - $::descriptor_hold_margin}] $valid_ports
}

# layout margin on the outputs into the column registers
# The top's routed clock reaches the partitions 11 to 18 ps after its own
# registers' mean at FF. On trial t33's tree the records that the partitions
# send to the columns' skid and head registers then had under 5 ps of hold
# at 300 column endpoints on global routes, none on run t30's tree, and the
# top's repair placed over 6,000 hold buffers in the spine, which no longer
# routed clean. The layout stages therefore take these outputs' minimum
# output delay 20 ps earlier, so that their hold buffers stand inside the
# partition, where the records start; sign-off and the timing views read the
# constraints as they are.
set spine_hold_margin 20
rename read_constraints read_constraints_with_descriptor_margins
proc read_constraints {} {
  read_constraints_with_descriptor_margins
  set spine_outputs [get_ports {rec_valid rec_data* rec_drop* cfg_rvalid cfg_rdata* cfg_rtag* stat_* bist_done bist_fail*}]
  set_output_delay {*}[at_mean_arrival clk] -min [expr {$::early_delay - $::spine_hold_margin}] $spine_outputs
}
