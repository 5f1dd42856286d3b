read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(MODE_SDC)

if {$::env(SPEF) ne "" && [file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "extracted"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# activity of the simulated shift; pins the simulation does not reach keep
# the default activity, so their share is printed
read_vcd -scope $::env(SCOPE) $::env(VCD)
report_power > $::env(REPORT)

set power [sta::design_power [sta::cmd_corner]]
lassign $power internal switching leakage total
set registers [llength [all_registers -cells]]
puts [format "shift power at the typical corner, parasitics %s: internal %.3f, switching %.3f, leakage %.3f mW" \
  $parasitics [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
puts [format "FIGURE shift_power_mw %s %.3f" $::env(LEVEL) [expr {$total * 1e3}]]
puts "FIGURE shift_registers $::env(LEVEL) $registers"
if {!($total > 0)} {
  puts "FAIL"
  exit 1
}
puts "PASS"
