source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# top path from its port buffer or column register to the pin, and tree skew
set top_path 50
set top_path_early 20
set tree_skew 30
set early_delay [expr {$top_path_early - $tree_skew}]
set half_period [expr {ceil($clock_period / 2.0)}]

if {$timing_mode in {shift capture}} {
  set descriptor_in [expr {$half_period + $top_path + $tree_skew}]
  set decision_out [expr {$half_period + $top_path + $tree_skew}]
  set column_in $half_period
  set scan_data_delay [expr {2000 + $top_path + $tree_skew}]
  set scan_enable_in [expr {2000 + 150 + $tree_skew}]
} else {
  set descriptor_in [expr {425 + $top_path + $tree_skew}]
  set decision_out [expr {380 + $top_path + $tree_skew}]
  set column_in 200
  set scan_data_delay $half_period
  set scan_enable_in $half_period
}

# descriptors and decisions
set descriptor_inputs [get_ports {desc_valid* desc_data*}]
set_input_delay {*}$outside -max $descriptor_in $descriptor_inputs
set_input_delay {*}$outside -min $early_delay $descriptor_inputs

set decision_outputs [get_ports {desc_ready keep_valid* keep_len*}]
set_output_delay {*}$outside -max $decision_out $decision_outputs
set_output_delay {*}$outside -min $early_delay $decision_outputs

# spine inputs, each driven by a column register
set column_inputs [get_ports {rst_n rec_ready cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_tag* ts_epoch* ts_time* bist_run}]
set_input_delay {*}$outside -max $column_in $column_inputs
set_input_delay {*}$outside -min $early_delay $column_inputs

# test mode, held by case analysis in every mode
set_input_delay {*}$outside -max $half_period [get_ports test_mode]
set_input_delay {*}$outside -min $early_delay [get_ports test_mode]

# spine outputs into column registers
set spine_outputs [get_ports {rec_valid rec_data* rec_drop* cfg_rvalid cfg_rdata* cfg_rtag* stat_* bist_done bist_fail*}]
set_output_delay {*}$outside -max $half_period $spine_outputs
set_output_delay {*}$outside -min $early_delay $spine_outputs

# scan
set_input_delay {*}$outside -max $scan_enable_in [get_ports scan_en]
set_input_delay {*}$outside -min $early_delay [get_ports scan_en]
set_input_delay {*}$outside -max $scan_data_delay [get_ports scan_in*]
set_input_delay {*}$outside -min $early_delay [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_data_delay [get_ports scan_out*]
set_output_delay {*}$outside -min $early_delay [get_ports scan_out*]
