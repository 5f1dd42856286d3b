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
set row_side_gap 0.216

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
# Each chain runs through bins of this width in x, up one and down the next.
# Bins of 5 um left 11,392 um between consecutive flops in run t07, and scan
# took 4.73% of the routed top's wirelength. Ordered the same way from the
# flops' placed positions of run t07, bins of 1.5 um give about 7,300 um.
set scan_bin_width 1.5
# The routed top of run t10 had less wiring in all, and its chains then took
# 4.17% of it, so the binned order is shortened by two-opt as well. Two-opt
# alone still left 4.07% on the same commit, so a second pass prices each hop
# as the branch from the flop's output net to the next scan input, which is
# what the router adds; a trial top read 3.81% with it. On the top with the
# statistics clear (run t16), whose routed wiring was a tenth shorter in all,
# the chains took 4.25%. That pass is now flow/common/scan_order.py, which
# adds or-opt to two-opt, and each stretch of a chain is ordered again from
# the legalized rows, since legalization had lengthened the chains by about
# 1,100 um at the first pass's costs; trial t17 read 3.96%.
set scan_order_window 100
set scan_order_passes 4

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
# M8 and M9 are at their widest (2.0 um) and at the 1.0 um spacing that this
# width needs, plus a little, so one strap of each rail every 6.25 um: eight
# a rail between neighbouring bumps.
set mesh_width 2.0
set mesh_pitch 6.25
set bump_pitch 50.0
set landing_size 23.875
set landing_clearance 1.1
set landing_feed_step 2.5
source flow/common/landing.tcl

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# placement
# At 0.75 the column logic bunched up east of the channels, and 22 to 33
# horizontal gcell edges of the spine overflowed there (run t04).
set place_density 0.65
set port_buffer_cell BUFx3_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*}

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_sink_slew 60
set clock_pin_name clk
set small_clock_buffer BUFx4_ASAP7_75t_L
set axi_clock_mux u_clock_reset.u_test_clock_mux.u_mux
set axi_clock_mux_input A1
set divider_register {u_clock_reset.divider*}
set divider_inverter INVx4_ASAP7_75t_L
set divider_side_buffer BUFx2_ASAP7_75t_R
set divider_search 120
set partition_tap_buffers {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L}
# Run t30's taps left the partitions 29.7 to 34.6 ps after the top's mean at
# SS, and the repair on global routes placed 2,875 hold buffers. Trials with
# the partition's desc_valid margins (p27) came out at 14.8 to 23.6 ps with a
# target of 18 ps and at 23.6 to 30.9 ps with 30 ps, but the weak tap buffers
# that the second chose (BUFx2 for partitions 1, 2, 5 and 6) left those
# partitions only 6.4 to 8.9 ps after the top's mean at FF, against 15.2 to
# 24.2 ps on run t30's tree. Their record outputs then took over 6,000 hold
# buffers into the columns in the spine (472 column register endpoints under
# 5 ps of hold on global routes, against 3 on run t30's tree), and the
# spine at x 480 um kept up to 64 routing violations. A tap is therefore
# chosen for a lead of 30 ps at SS among those that keep 15 ps at FF.
set partition_lead 30
set partition_lead_fast 15
set partition_lead_tolerance 6

# layout tool settings that a flow without the tool leaves out
if {[info commands tool_settings] eq ""} {
  proc tool_settings {step} {}
}

# scan enable and test mode behind the tree
# The functional constraints hold scan_en and test_mode by case analysis, and
# the repair then leaves their trees unbuffered and untimed. In run t06 that
# left 0.54 ns edges at the partitions' test_mode pins and a chain of small
# inverters 2.5 ns long on scan_en. test_mode is freed for the slew repair
# alone. scan_en is freed for the timing repair too, so that the shift paths
# get hold padding with the functional ones. Its setup is then timed from its
# functional input delay over three clk periods, which is tighter than the
# shift mode's 2 ns over 5 ns, and its hold check stays on the same edge. The
# few AXI registers, whose clock period is twice as long, are left to hold
# repair, since a multicycle count there would move their hold check too.
set test_mode_register u_test.u_test_mode_sync.sync_out*
set scan_enable_cycles 3
proc free_test_mode {} {
  unset_case_analysis [get_pins -of_objects [get_cells $::test_mode_register] -filter "direction == output"]
}
proc free_scan_enable {} {
  set scan_enable [get_ports scan_en]
  set clk [get_clocks clk]
  unset_case_analysis $scan_enable
  set_multicycle_path -setup $::scan_enable_cycles -from $scan_enable -to $clk
  set_multicycle_path -hold [expr {$::scan_enable_cycles - 1}] -from $scan_enable -to $clk
  set_false_path -setup -from $scan_enable -to [get_clocks axi_clk]
}

# Repair behind the tree keeps 20 ps of setup for the routed wires and 5 ps
# of hold for the change from global routes to extracted wires.
set setup_margin 20
set hold_margin 5

# routing
# Timing repair on the global routes can leave long wires behind its new
# buffers (run t10: 108 um from a slew buffer to an inverter in the spine,
# 354 ps at SS against 320), so the slews are repaired once more after it,
# with room for the routed wires. test_mode is freed for that repair as well,
# since the constraints read before timing repair hold it again (run t12: 346
# ps at SS against 320 at two partitions' test_mode pins).
set route_slew_margin 20
set route_setup_margin 10
set route_time_limit 2400
set filler_cells {DECAP*_ASAP7_75t_* FILLER*_ASAP7_75t_*}

# routed ECO
set slew_buffer BUFx4_ASAP7_75t_R
# The ECO sees the fast corner too, since the top's hold misses are there
# (trial t29b: +0.9 ps at FF on a scan input, with the slow corner alone).
set eco_setup_margin 5
set eco_hold_margin 5

# final stage
set physical_cells {TAPCELL_ASAP7_75t_R FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*}
set spef_corners {slow typical fast}

# layout margin on the descriptor valid ports
# The layout times the paths from desc*_valid into the partitions by the
# partition's timing model, which read them at least 60 ps better than flat
# timing did in run t18 (-4.6 ps flat at SS where the model passed), so the
# repair left their port buffers and wires as they were. The layout stages
# therefore take these ports' input delay 60 ps later than the constraints
# give; the sign-off and the hand-off views read the constraints as they are.
# Trial t20: flat setup at SS +28.8 ps.
set descriptor_layout_margin 60
rename read_constraints read_constraints_as_given
proc read_constraints {} {
  read_constraints_as_given
  set_input_delay {*}[at_mean_arrival clk] -max [expr {425 + $::descriptor_layout_margin}] [get_ports desc*_valid*]
}
