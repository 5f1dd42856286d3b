# clock arrival at a register pin in one corner, midway between early and late
proc clock_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# arrivals at the top's own rising-edge registers of a clock, without the
# partitions and the divider, whose output is a clock
proc register_arrivals {clock corner} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [string match $::divider_register [get_full_name $cell]]} {
      continue
    }
    set time [clock_arrival $pin $clock $corner]
    if {$time ne ""} {
      lappend arrivals $time
    }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# partition tree delay from its timing view, at the slew on its clock pin
proc tree_path {lib_file kind slew} {
  set channel [open $lib_file]
  set lines [split [read $channel] "\n"]
  close $channel
  set templates [dict create]
  set template ""
  set in_path 0
  foreach text $lines {
    if {[regexp {lu_table_template\((\w+)\)} $text -> name]} {
      set template $name
    } elseif {$template ne "" && [regexp {index_1\("([^"]+)"\)} $text -> index]} {
      dict set templates $template [split $index ,]
      set template ""
    } elseif {[regexp "timing_type : ${kind}_clock_tree_path;" $text]} {
      set in_path 1
    } elseif {$in_path && [regexp {cell_rise\((\w+)\)} $text -> table]} {
      set in_path 2
    } elseif {$in_path == 2 && [regexp {values\("([^"]+)"\)} $text -> values]} {
      break
    }
  }
  set index [dict get $templates $table]
  set values [split $values ,]
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last} {incr i} {
    set low [lindex $index $i]
    set high [lindex $index [expr {$i + 1}]]
    if {$slew <= $high || $i == $last - 1} {
      set share [expr {($slew - $low) / ($high - $low)}]
      return [expr {[lindex $values $i] + $share * ([lindex $values [expr {$i + 1}]] - [lindex $values $i])}]
    }
  }
}

# mean arrival at the registers of a partition, its own tree included
proc partition_arrival {inst corner view} {
  set pin [get_pins [$inst getName]/$::clock_pin_name]
  set slew [get_property $pin slew_max_rise]
  set tree [expr {([tree_path $view min $slew] + [tree_path $view max $slew]) / 2.0}]
  return [expr {[clock_arrival $pin clk $corner] + $tree}]
}
