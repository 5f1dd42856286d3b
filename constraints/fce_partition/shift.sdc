set timing_mode shift
set clock_period 5000

create_clock -name clk -period $clock_period [get_ports clk]

# test mode on, so the collars bypass the SRAMs and the bist clock stops. scan_en is left free.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] environment.tcl]
source [file join [file dirname [info script]] ports.tcl]
