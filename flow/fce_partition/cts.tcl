source flow/common/setup.tcl
source flow/$design/settings.tcl

read_stage 4_place
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers around them, which costs hold buffers at every
# SRAM input. Their clock pins leave the clock net here and join the leaf net
# of the nearest register after the tree is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $sram_clock_pin_names {
    set iterm [$inst findITerm $pin]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}

# clock tree
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  {*}[tool_options clock_tree]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set register_clocks {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock_pin [$inst findITerm CLK]
    lappend register_clocks [concat [centre [$inst getBBox]] [list [$clock_pin getNet]]]
  }
}
foreach iterm $sram_clock_pins {
  lassign [centre [$iterm getBBox]] x y
  set best ""
  set best_distance inf
  foreach register $register_clocks {
    lassign $register rx ry net
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
}
puts "sram clock pins: [llength $sram_clock_pins] joined to register leaf nets"

# timing repair behind the tree
# The constraints are read again now that the tree is built, so that port
# delays count from the tree's mean arrival. For hold repair scan_en is then
# freed, so that the shift paths are padded with the functional ones. Its own
# setup belongs to the shift mode's period, so it is left out here.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
# Test-mode paths are repaired at the functional period too. The timing view
# holds no case analysis, so a test path over the period becomes a minimum
# period on its clock pin, which the top checks in every mode (run t09: the
# bypass registers' enables, 313 ps over).
unset_case_analysis [get_ports test_mode]
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_clock_skew
report_checks -path_delay max -group_path_count 10 -fields {fanout} > $build_dir/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout} > $build_dir/reports/cts_hold.rpt
report_wns
report_tns
report_worst_slack -min

save_stage 5_cts
