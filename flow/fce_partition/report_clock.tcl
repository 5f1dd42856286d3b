source flow/common/setup.tcl
source flow/$design/settings.tcl

# Clock insertion delay and skew of the final partition, at each corner with
# its extracted parasitics: the arrival at every register clock pin and at
# every SRAM clock pin, counted from the clk port.
read_stage final
set ::clock_tree_built 1
read_constraints
foreach corner $spef_corners {
  if {$corner in [lmap scene [sta::scenes] {$scene name}]} {
    read_spef -corner $corner $build_dir/final_$corner.spef
  }
}

# arrival midway between the early and the late edge
proc arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "no rising clk arrival at [get_full_name $pin] in corner $corner"
}

set registers {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {![get_property [$pin instance] is_macro]} {
    lappend registers $pin
  }
}
set srams {}
foreach cell [get_cells -filter "ref_name == $sram_master"] {
  foreach name {rclk wclk} {
    lappend srams [get_pins [get_full_name $cell]/$name]
  }
}
if {[llength $registers] == 0 || [llength $srams] == 0} {
  error "found [llength $registers] register and [llength $srams] SRAM clock pins"
}

set report [open $build_dir/reports/clock_final.rpt w]
proc line {text} {
  puts $::report $text
  puts $text
}
foreach corner [lmap scene [sta::scenes] {$scene name}] {
  line "corner $corner, ps from the clk port"
  line [format "%-20s %6s %8s %8s %8s %8s" group sinks min mean max skew]
  set all {}
  foreach {group pins} [list "register clock pins" $registers "SRAM clock pins" $srams] {
    set times [lmap pin $pins {arrival $pin $corner}]
    set all [concat $all $times]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    line [format "%-20s %6d %8.1f %8.1f %8.1f %8.1f" $group [llength $times] $low $mean $high [expr {$high - $low}]]
  }
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  line [format "%-20s %6d %8.1f %8s %8.1f %8.1f" "all sinks" [llength $all] $low "" $high [expr {$high - $low}]]
  line ""
}
close $report
