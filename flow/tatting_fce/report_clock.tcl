source flow/$design/clock_arrival.tcl

set report [open $build_dir/reports/clock_$clock_report_stage.rpt w]
proc line {text} {
  puts $::report $text
  puts $text
}

set corners [lmap scene [sta::scenes] {$scene name}]
set views [dict create slow [lsearch -inline $::env(LIB_FILES) *${partition_master}_slow.lib]]
if {[info exists ::env(FAST_LIB_FILES)]} {
  dict set views fast [lsearch -inline $::env(FAST_LIB_FILES) *${partition_master}_fast.lib]
}

foreach corner $corners {
  line "corner $corner"
  line [format "%-28s %6s %8s %8s %8s %8s" group sinks min mean max spread]
  set top_mean {}
  foreach clock {clk axi_clk tck} {
    set arrivals [register_arrivals $clock $corner]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    dict set top_mean $clock [mean $arrivals]
    line [format "%-28s %6d %8.1f %8.1f %8.1f %8.1f" "$clock top registers" [llength $arrivals] \
      $low [mean $arrivals] $high [expr {$high - $low}]]
  }

  # partition pins, and the partition registers behind them
  set pins {}
  set first {}
  set last {}
  dict for {number inst} $partitions {
    set pin [get_pins [$inst getName]/$clock_pin_name]
    set arrival [clock_arrival $pin clk $corner]
    set slew [get_property $pin slew_max_rise]
    set view [dict get $views $corner]
    set early [expr {$arrival + [tree_path $view min $slew]}]
    set late [expr {$arrival + [tree_path $view max $slew]}]
    lappend pins $arrival
    lappend first $early
    lappend last $late
    dict set boundary $number [list $arrival $early $late]
  }
  set low [tcl::mathfunc::min {*}$pins]
  set high [tcl::mathfunc::max {*}$pins]
  line [format "%-28s %6d %8.1f %8.1f %8.1f %8.1f" "clk partition pins" [llength $pins] $low [mean $pins] $high \
    [expr {$high - $low}]]
  set low [tcl::mathfunc::min {*}$first]
  set high [tcl::mathfunc::max {*}$last]
  line [format "%-28s %6s %8.1f %8s %8.1f %8.1f" "clk partition registers" "" $low "" $high [expr {$high - $low}]]

  # boundary: partition registers against the top's mean arrival
  line [format "%-12s %8s %8s %8s %10s %10s" partition pin first last "first-top" "last-top"]
  set clk_mean [dict get $top_mean clk]
  dict for {number times} $boundary {
    lassign $times arrival early late
    line [format "%-12s %8.1f %8.1f %8.1f %10.1f %10.1f" u_partition$number $arrival $early $late \
      [expr {$early - $clk_mean}] [expr {$late - $clk_mean}]]
  }
  line ""
}
close $report
