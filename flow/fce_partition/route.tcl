source flow/common/setup.tcl
source flow/$design/settings.tcl

read_stage 5_cts
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM pin edges
# The macro leaves M4 open for 0.1 um inside its pin edge, and its M4 supply
# stripes start 0.024 um beyond the pins. A via dropped from M5 inside the
# edge onto a pin in line with a stripe lands on the stripe, so V4 is blocked
# there at the height of every stripe, and such pins are reached from outside
# the macro.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set v4 [[ord::get_db_tech] findLayer V4]
set edge_near [expr {round(0.036 * $dbu)}]
set edge_far [expr {round(0.1 * $dbu)}]
set stripe_margin [expr {round(0.024 * $dbu)}]
set pin_edge_blockages 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] - $edge_far}]
    set x1 [expr {[$box xMax] - $edge_near}]
  } else {
    set x0 [expr {[$box xMin] + $edge_near}]
    set x1 [expr {[$box xMin] + $edge_far}]
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M4"} {
          continue
        }
        set y0 [expr {[$box yMin] + [$shape yMin] - $stripe_margin}]
        set y1 [expr {[$box yMin] + [$shape yMax] + $stripe_margin}]
        odb::dbObstruction_create $block $v4 $x0 $y0 $x1 $y1
        incr pin_edge_blockages
      }
    }
  }
}
puts "sram pin edges: $pin_edge_blockages V4 blockages"

# global route
global_route -verbose -congestion_report_file $build_dir/reports/route_congestion.rpt
estimate_parasitics -global_routing

# repair on global routes
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_timing -setup -setup_margin $route_setup_margin
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min

# detailed route
detailed_route -output_drc $build_dir/reports/route_drc.rpt {*}[tool_options detailed_route]
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage 6_route
write_verilog $build_dir/6_route.v
