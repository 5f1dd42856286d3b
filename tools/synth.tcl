set level [lindex $argv 0]
set out $env(SYNTH_OUT)
file mkdir $out

# libraries
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
foreach lef $env(SYNTH_LEFS) {
  read_lef $lef
}

# DFFHQx4 has no scan twin, and SDFH, ICG and the asynchronous flops are placed
# by hand or by the scan swap, so synthesis maps every register to DFFHQN.
set_dont_use $env(SYNTH_DONT_USE)

set_thread_count $env(SYNTH_THREADS)

# registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Each synchronous reset gets a gate where the cells would otherwise keep an
# unknown value through reset, for the four-state netlist simulations.
set_reset_inputs {*}$env(SYNTH_RESETS)
set_reset_gates -where_needed

# hardened partitions stay instances, read for their ports
foreach box $env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $level {*}$env(SYNTH_RTL)
link_design $level

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

synthesize -stages $out/stages

write_netlist $out/synth.v
write_reference -findings $out/reference.findings $out/reference.v

# reports
report_results > $out/synth_results.rpt
report_cell_usage > $out/synth_cells.rpt
report_cell_usage -flat > $out/synth_cells_flat.rpt
report_design_area > $out/synth_area.rpt
report_checks -path_count 20 -group_path_count 5 > $out/synth_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/synth_drv.rpt

# threshold mix, against the limit of 32% SLVT
set usage [open $out/synth_cells_flat.rpt]
set cells 0
set slvt 0
foreach line [split [read $usage] "\n"] {
  if {[regexp {^\s+(\d+)\s+[\d.]+\s+(\S+_ASAP7_75t_(R|L|SL))$} $line -> count cell vt]} {
    incr cells $count
    if {$vt eq "SL"} {
      incr slvt $count
    }
  }
}
close $usage
set share [expr {$cells ? 100.0 * $slvt / $cells : 0}]
puts [format "threshold mix: %d SLVT of %d cells (%.1f%%, at most 32%%)" $slvt $cells $share]
if {$share > 32} {
  flow_warning [format "SLVT is %.1f%% of the cells, over 32%%" $share]
}
