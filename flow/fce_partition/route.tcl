source flow/common/setup.tcl
source flow/$design/settings.tcl

read_stage 5_cts
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
global_route -verbose -congestion_report_file $build_dir/reports/route_congestion.rpt
estimate_parasitics -global_routing

# repair on global routes
global_route -start_incremental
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
