source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]
set tap_outside [at_mean_arrival tck]

set half_period [expr {ceil($clock_period / 2.0)}]
if {$timing_mode in {shift capture}} {
  set descriptor_in $half_period
  set decision_out $half_period
  set record_delay $half_period
  set axi_delay $half_period
  set scan_delay 2000
} else {
  set descriptor_in 425
  set decision_out 380
  set record_delay 470
  set axi_delay 940
  set scan_delay $half_period
}

# descriptors and decisions
set descriptor_inputs [get_ports {desc*_valid* desc*_data*}]
set_input_delay {*}$outside -max $descriptor_in $descriptor_inputs
set_input_delay {*}$outside -min 0 $descriptor_inputs

set decision_outputs [get_ports {desc*_ready keep*_valid* keep*_len*}]
set_output_delay {*}$outside -max $decision_out $decision_outputs
set_output_delay {*}$outside -min 0 $decision_outputs

# record export
set_input_delay {*}$outside -max $record_delay [get_ports rec_ready]
set_input_delay {*}$outside -min 0 [get_ports rec_ready]
set_output_delay {*}$outside -max $record_delay [get_ports {rec_valid rec_data*}]
set_output_delay {*}$outside -min 0 [get_ports {rec_valid rec_data*}]

# reset and divider phase
set_input_delay {*}$outside -max $half_period [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_output_delay {*}$outside -max $half_period [get_ports axi_phase]
set_output_delay {*}$outside -min 0 [get_ports axi_phase]

# axi4-lite on axi_clk
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set_input_delay {*}$axi_outside -max $axi_delay $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_output_delay {*}$axi_outside -max $axi_delay $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# reset flag into the ready outputs
if {$timing_mode in {func bist}} {
  set axi_readies [get_ports {s_axi_arready s_axi_awready s_axi_wready}]
  set reset_flag [get_cells {u_clock_reset.flag$*}]
  # the flag gates the readies and changes between axi_clk edges. It rises only
  # while axi_clk is stopped and falls only while the ready registers are low,
  # so the ports see it one axi_clk cycle later (bench check on every ready change)
  set_multicycle_path -setup 2 -end -from $reset_flag -to $axi_readies
  set_multicycle_path -hold 1 -end -from $reset_flag -to $axi_readies
}

# tap on tck
set_input_delay {*}$tap_outside -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 8000 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tdo]

# scan
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $scan_delay $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
