source flow/common/setup.tcl
source flow/$design/settings.tcl

read_stage 4_place
read_constraints
source flow/$design/partitions.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
tool_settings top_repair

# clock tree
# The partitions' clock pins are sinks whose timing views carry their own
# tree's insertion delay, so the builder starts them earlier than the top's
# registers by that much.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  {*}[tool_options clock_tree]

# partition taps
# The builder gives partitions c and c + 4 one shared tap, but clocked their
# registers, their own tree included, 10 to 28 ps before the top's registers
# at SS, the middle columns most. Every record, statistics and decision bit that
# they send then needed hold buffers. A tap whose partitions lead the top's
# registers' mean at SS by less than partition_lead gets one buffer ahead of
# them, of the size that brings the lead closest to it among those that keep
# a lead of partition_lead_fast at FF (or, if none does, of the size that
# comes nearest to that at FF).
source flow/$design/clock_arrival.tcl
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set slow_view [lsearch -inline $::env(LIB_FILES) *${partition_master}_slow.lib]
set top_mean [mean [register_arrivals clk slow]]
set fast_view [lsearch -inline $::env(FAST_LIB_FILES) *${partition_master}_fast.lib]
set top_mean_fast [mean [register_arrivals clk fast]]
proc partition_lead {pair {corner slow}} {
  estimate_parasitics -placement
  if {$corner eq "fast"} {
    return [expr {[mean [lmap inst $pair {partition_arrival $inst fast $::fast_view}]] - $::top_mean_fast}]
  }
  return [expr {[mean [lmap inst $pair {partition_arrival $inst slow $::slow_view}]] - $::top_mean}]
}
for {set column 0} {$column < 4} {incr column} {
  set pair [list [dict get $partitions $column] [dict get $partitions [expr {$column + 4}]]]
  set lead [partition_lead $pair]
  set cell none
  if {$lead < $partition_lead - $partition_lead_tolerance} {
    set pins [lmap inst $pair {string cat [$inst getName] / $clock_pin_name}]
    set pin_box [[[lindex $pair 0] findITerm $clock_pin_name] getBBox]
    set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [microns [expr {([[[lindex $pair 0] getBBox] yMin] + [[[lindex $pair 1] getBBox] yMax]) / 2}]]
    insert_buffer -load_pins $pins -load_pins_on_diff_nets -buffer_cell [lindex $partition_tap_buffers 0] \
      -location [list $x $y] -buffer_name partition_tap$column -net_name partition_tap$column
    set tap [[[[lindex $pair 0] findITerm $clock_pin_name] getNet] getITerms]
    foreach iterm $tap {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    set best_error inf
    set best_fast -inf
    foreach master $partition_tap_buffers {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      set error [expr {abs([partition_lead $pair] - $partition_lead)}]
      set fast [partition_lead $pair fast]
      set enough [expr {$fast >= $partition_lead_fast}]
      if {($enough && ($best_fast < $partition_lead_fast || $error < $best_error))
          || (!$enough && $best_fast < $partition_lead_fast && $fast > $best_fast)} {
        set best_error $error
        set best_fast $fast
        set cell $master
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    set_dont_touch [$buffer getName]
  }
  puts [format "partitions %d and %d: lead %.1f ps, tap buffer %s, lead now %.1f ps at SS, %.1f ps at FF" \
    $column [expr {$column + 4}] $lead $cell [partition_lead $pair] [partition_lead $pair fast]]
}

# axi_clk divider
# In functional mode axi_clk leaves the divider register through an inverter
# and the test clock mux. The builder clocks the divider like any register and
# does not count that way, so the AXI registers came out about 400 ps after
# the clk registers at SS, the inverter driving 115 um of wire to the mux. The
# divider, its inverter and its toggle gate are moved beside the mux, its
# other loads (the scan chain) get a buffer of their own, and its clock pin
# goes to the tree net at which the AXI registers' mean arrival comes closest
# to that of the clk registers.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
set mux [$block findInst $axi_clock_mux]
set inverter [net_driver [[$mux findITerm $axi_clock_mux_input] getNet]]
set divider [net_driver [[$inverter findITerm A] getNet]]
set toggle [net_driver [[$divider findITerm D] getNet]]
set divider_out [[$inverter findITerm A] getNet]
set side_loads {}
foreach iterm [$divider_out getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && $inst ne $inverter && $inst ne $toggle} {
    lappend side_loads [$inst getName]/[[$iterm getMTerm] getName]
  }
}
lassign [$mux getLocation] mux_x mux_y
set mux_location [list [microns $mux_x] [microns $mux_y]]
if {[llength $side_loads]} {
  insert_buffer -load_pins $side_loads -buffer_cell $divider_side_buffer -location $mux_location \
    -buffer_name divider_side -net_name divider_side
}
foreach inst [list $divider $inverter $toggle] {
  $inst setLocation $mux_x $mux_y
  $inst setPlacementStatus PLACED
}
$inverter swapMaster [[ord::get_db] findMaster $divider_inverter]

estimate_parasitics -placement
set clk_mean [mean [register_arrivals clk slow]]
set divider_clock [$divider findITerm CLK]
set best_net [$divider_clock getNet]
set best_offset inf
foreach buffer [$block getInsts] {
  if {![string match clkbuf_*_clk [$buffer getName]]} {
    continue
  }
  lassign [$buffer getLocation] x y
  if {abs($x - $mux_x) + abs($y - $mux_y) > $divider_search * $dbu} {
    continue
  }
  set net [[$buffer findITerm Y] getNet]
  $divider_clock disconnect
  $divider_clock connect $net
  estimate_parasitics -placement
  set offset [expr {[mean [register_arrivals axi_clk slow]] - $clk_mean}]
  if {abs($offset) < abs($best_offset)} {
    set best_net $net
    set best_offset $offset
  }
}
$divider_clock disconnect
$divider_clock connect $best_net
set_dont_touch [list [$divider getName] [$inverter getName]]
puts [format "axi_clk divider: clocked from %s, AXI registers %.1f ps from the clk registers' mean" \
  [$best_net getName] $best_offset]

# small clocks
# The builder can leave a clock of a few registers without a tree, its port
# driving the registers directly. Such a port net gets one buffer.
foreach name {clk tck} {
  set net [$block findNet $name]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    insert_buffer -net $name -buffer_cell $small_clock_buffer -buffer_name ${name}_tree -net_name ${name}_tree
    puts "clock $name: [llength [$net getITerms]] loads given a buffer"
  }
}

# timing repair behind the tree
# The constraints are read again now that the tree is built, so that port
# delays count from the tree's mean arrival. The moved divider's scan input and
# the freed test controls get their slew repaired first.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set clock_report_stage tree
source flow/$design/report_clock.tcl
free_test_mode
free_scan_enable
repair_design {*}[tool_options port_repair]
read_constraints
free_scan_enable
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
set clock_report_stage 5_cts
source flow/$design/report_clock.tcl
report_checks -path_delay max -group_path_count 10 -fields {fanout} > $build_dir/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout} > $build_dir/reports/cts_hold.rpt
report_wns
report_tns
report_worst_slack -min
source flow/common/clock_gates.tcl
report_clock_gates $block $build_dir/reports/cts_clock_gates.rpt

save_stage 5_cts
