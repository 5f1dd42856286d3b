set timing_mode capture
set clock_period 5000

create_clock -name clk -period $clock_period [get_ports clk]

# test mode on for stuck-at capture at the tester clock
set_case_analysis 1 [get_ports test_mode]

# scan enable off for the capture edge
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] environment.tcl]
source [file join [file dirname [info script]] ports.tcl]
