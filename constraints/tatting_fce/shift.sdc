set timing_mode shift
set clock_period 5000

create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name tck -period 20000 [get_ports tck]

# in test mode the test clock mux passes clk, so axi_clk runs at the rate of clk
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 [get_pins u_clock_reset.u_test_clock_mux.u_mux/Y]

set test_mode_pin [get_pins -of_objects [get_cells u_test.u_test_mode_sync.sync_out*] -filter "direction == output"]
set test_mode_value [expr {[get_property $test_mode_pin lib_pin_name] eq "QN" ? 0 : 1}]

# test mode held on at its synchronizer, where an inverting flop output holds the complement. scan_en is left free.
set_case_analysis $test_mode_value $test_mode_pin

source [file join [file dirname [info script]] environment.tcl]
source [file join [file dirname [info script]] crossings.tcl]
source [file join [file dirname [info script]] ports.tcl]
