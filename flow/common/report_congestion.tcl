source flow/common/setup.tcl
source flow/$design/settings.tcl

# a trial global route of the placed design, not saved
read_stage $::env(STAGE)
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose -allow_congestion -congestion_report_file $build_dir/reports/$::env(STAGE)_congestion.rpt
estimate_parasitics -global_routing
report_wns
report_tns
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance} > $build_dir/reports/$::env(STAGE)_route_setup.rpt
