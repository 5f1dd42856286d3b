source flow/common/setup.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
read_stage final
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
read_spef $::env(SPEF)

# the clock-gating checks of every gate, setup at the slow corner and hold at the fast
set enables [get_pins -hierarchical */ENA]
if {[llength $enables] == 0} {
  puts "gate enables: no gate found"
  puts "FAIL"
  exit 1
}
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$delay eq "max" ? "setup" : "hold"}]
set channel [open $::env(REPORT) w]
puts $channel "$design, mode $mode, corner $corner, $check at [llength $enables] gate enables"
puts $channel [format "%9s  %s" slack "start -> gate"]
set worst ""
foreach path [find_timing_paths -to $enables -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  puts $channel [format "%9.1f  %s -> %s" $slack [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
puts $channel ""
report_checks -to $enables -path_delay $delay -fields {fanout} >> $::env(REPORT)
close $channel
if {$worst eq ""} {
  puts "gate enables: $mode $corner found no gating check"
  puts "FAIL"
  exit 1
}
puts [format "FIGURE gate_enable_%s_ps %s %s %s %.1f" $check $design $mode $corner $worst]
puts [expr {$worst < 0 ? "FAIL" : "PASS"}]
