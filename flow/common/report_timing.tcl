source flow/common/setup.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
read_stage $stage

# from the clock tree on, clocks are propagated and port delays count from it
if {[scan $stage %d] >= 5} {
  set ::clock_tree_built 1
}
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[scan $stage %d] >= 6} {
  extract_parasitics {*}[tool_options extract] -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set report $build_dir/reports/${stage}_$mode.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout} > $report
report_checks -path_delay min -group_path_count 5 >> $report

# worst endpoints by unit, for the RTL's owners
# Endpoints within 50 ps of failing are grouped by the units that their paths
# start and end in, and the three worst of each group are listed.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(g_bank\\?\[\d+\\?\]\.u_\w+|u_\w+)\.} $name -> unit]} {
    return [string map {\\ {}} $unit]
  }
  if {[regexp {/} $name]} {
    return top
  }
  return port
}
set groups [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 50] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set units "[unit_of $start] -> [unit_of $end]"
  regsub {g_bank\[\d+\]} $units {g_bank[*]} units
  dict lappend groups $units [list [get_property $path slack] [get_full_name $start] [get_full_name $end]]
}
set summary $build_dir/reports/${stage}_${mode}_paths.txt
set channel [open $summary w]
set order {}
dict for {units paths} $groups {
  set paths [lsort -real -index 0 $paths]
  lappend order [list [lindex $paths 0 0] $units [llength $paths] [lrange $paths 0 2]]
}
foreach group [lsort -real -index 0 $order] {
  lassign $group worst units count paths
  puts $channel [format "%-44s worst %7.1f ps, %5d endpoints within 50 ps" $units $worst $count]
  foreach path $paths {
    puts $channel [format "    %7.1f  %s -> %s" {*}$path]
  }
}
close $channel

# the timer's own calls answer in seconds
puts [format "timing %s %s: setup worst %.1f ps, tns %.1f ps, hold worst %.1f ps" $stage $mode \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]
