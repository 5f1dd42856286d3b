source flow/common/setup.tcl
source flow/$design/settings.tcl

read_stage 4_place
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# SRAM clock pins
# Each SRAM port clock comes from a clock gate of its own, placed beside the
# pin, and the gate is a sink of the tree like a register. The tree below
# every gate is built and balanced with the ungated registers.
source flow/common/clock_gates.tcl
set sram_gates [sram_clock_gates $block $sram_clock_pin_names]
puts "sram clock pins: [llength $sram_gates], each behind its own clock gate"

# clock tree
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  {*}[tool_options clock_tree]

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
report_clock_gates $block $build_dir/reports/cts_clock_gates.rpt

save_stage 5_cts
