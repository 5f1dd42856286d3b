source flow/common/setup.tcl
source flow/$design/settings.tcl

read_stage 6_route
set ::clock_tree_built 1
read_constraints
free_test_mode
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# slews on the routed wires
# The repairs before routing price wires at the platform's mean layer
# resistance, and the router can still lay a long net on M3 and M4 (run t15:
# 115 um from an INVx6 to u_column3.req_wdata[4], 198 ps estimated and 356 ps
# at SS once routed, against 320). Each load pin over its limit on the
# extracted wires gets a buffer halfway from its driver.
# The timer reads extracted wires only from a SPEF.
proc read_extracted {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::build_dir/$name.spef
  read_spef $::build_dir/$name.spef
}
read_extracted 7_eco_before
report_check_types -max_slew -violators -digits 1 > $build_dir/reports/eco_slew_before.rpt
set over {}
set report [open $build_dir/reports/eco_slew_before.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    lappend over $pin_name
  }
}
close $report
puts "eco: [llength $over] pins over the slew limit on the routed wires"

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

remove_fillers
global_route -start_incremental

set touched_nets {}
foreach pin_name $over {
  set pin [get_pins $pin_name]
  if {[get_property $pin direction] ne "input"} {
    puts "eco: $pin_name is not a load pin"
    exit 1
  }
  set load [$block findITerm $pin_name]
  set net [$load getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts "eco: the net of $pin_name has no driving cell"
    exit 1
  }
  lassign [pin_centre $driver] driver_x driver_y
  lassign [pin_centre $load] load_x load_y
  set x [expr {($driver_x + $load_x) / 2.0 / $microns}]
  set y [expr {($driver_y + $load_y) / 2.0 / $microns}]
  lappend touched_nets $net
  insert_buffer -buffer_cell $slew_buffer -load_pins $pin -location [list $x $y] \
    -buffer_name slew_eco -net_name slew_eco
  puts [format "eco: %s from %s, buffer at (%.1f, %.1f)" $pin_name [[$driver getInst] getName] $x $y]
}

# setup and hold on the routed wires
# The hold buffers placed on global routes can cost a few setup paths their
# margin once routed (run t29a: rec_ready to u_export.head_data[72], -13 ps at
# SS), so both are repaired here with the test mode held again.
read_constraints
free_scan_enable
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
report_wns
report_tns
report_worst_slack -min

# cells that the ECO added or resized
set new_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend new_names $name
  }
}
puts "eco: [llength $new_names] cells added or resized"

# only those move while they are legalized
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_names [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# new wiring for the nets whose pins moved
foreach name $new_names {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lappend touched_nets [$iterm getNet]
    }
  }
}
foreach net [lsort -unique $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_drc.rpt {*}[tool_options detailed_route]

filler_placement $filler_cells
global_connect
check_placement -verbose

# the same checks on the new wires, for the log
read_extracted 7_eco_after
report_wns
report_tns
report_worst_slack -min
free_test_mode
report_check_types -max_slew -violators -digits 1 > $build_dir/reports/eco_slew_after.rpt
puts "eco: [sta::max_slew_violation_count] pins over the slew limit after the ECO"

save_stage 7_eco
