source flow/common/setup.tcl
source flow/$design/settings.tcl

read_stage 5_cts
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
tool_settings top_repair

# global route
global_route -verbose -congestion_report_file $build_dir/reports/route_congestion.rpt
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min

# repair on global routes
global_route -start_incremental
free_test_mode
free_scan_enable
repair_design {*}[tool_options port_repair]
read_constraints
free_scan_enable
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
free_test_mode
repair_design -slew_margin $route_slew_margin {*}[tool_options port_repair]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min
save_stage 6_global_route

# detailed route
detailed_route -output_drc $build_dir/reports/route_drc.rpt {*}[tool_options detailed_route]
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage 6_route
