set timing_mode bist
set clock_period 943

create_clock -name clk -period $clock_period [get_ports clk]

# bist runs with scan enable and test mode held off
set_case_analysis 0 [get_ports {test_mode scan_en}]

source [file join [file dirname [info script]] environment.tcl]
source [file join [file dirname [info script]] ports.tcl]
