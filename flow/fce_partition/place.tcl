source flow/common/setup.tcl
source flow/$design/settings.tcl

read_stage 3_pdn
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# placement
# A placement by wire length alone starts the timing-driven one. The chains
# are stitched on the final positions, so the placer never pulls flops
# together for the sake of their scan wires.
global_placement -density $place_density
global_placement -timing_driven -skip_initial_place -density $place_density

# clock gates: those of the SRAM ports beside their macros' clock pins, the
# others amid their registers
source flow/common/clock_gates.tcl
place_sram_clock_gates [ord::get_db_block] $sram_clock_pin_names $sram_halo_x
place_register_clock_gates [ord::get_db_block]
source flow/$design/scan_stitch.tcl

# port buffers and electrical repair
# buffer_ports passes over inputs under case analysis, and scan_en and
# test_mode are held in the functional constraints, so they get their port
# buffer by hand. Repair leaves the nets of such ports alone too, so the case
# analysis is lifted while it builds their trees, and set again after.
estimate_parasitics -placement
buffer_ports
set held_ports {scan_en test_mode}
foreach port $held_ports {
  insert_buffer -net $port -buffer_cell $port_buffer_cell -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}
unset_case_analysis [get_ports $held_ports]
repair_design
set_case_analysis 0 [get_ports $held_ports]
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 20 -format full -fields {fanout} \
  > $build_dir/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build_dir/reports/place_hold.rpt
report_wns
report_tns
report_worst_slack -min
report_clock_gates [ord::get_db_block] $build_dir/reports/place_clock_gates.rpt

save_stage 4_place
write_verilog $build_dir/4_place.v
