# Clock gates of the design (fce_clock_gate): each SRAM port's gate beside its
# macro's clock pin, each register gate amid its registers, and a report of
# where every gate stands against its sinks.

proc clock_gate_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The gate of each SRAM clock pin, found from the pin's net. A pin without a
# gate of its own is an error: the design gates every SRAM port clock.
proc sram_clock_gates {block pin_names} {
  set gates {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin $pin_names {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
      }
      set net [$iterm getNet]
      set gate [clock_gate_driver $net]
      if {$gate eq ""} {
        error "[$inst getName]/$pin has no clock gate of its own"
      }
      set sinks 0
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr sinks
        }
      }
      if {$sinks != 1} {
        error "[$gate getName] drives $sinks pins, not [$inst getName]/$pin alone"
      }
      lappend gates [list $gate $iterm]
    }
  }
  return $gates
}

# Each gate goes to the row beside its pin, outside the macro's halo, and the
# legalizer then moves it by the least distance. The pins lie on the macro's
# edge, on the left for R0 and on the right for MY.
proc place_sram_clock_gates {block pin_names halo_x} {
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($halo_x * $dbu)}]
  set placed 0
  foreach entry [sram_clock_gates $block $pin_names] {
    lassign $entry gate iterm
    set macro [$iterm getInst]
    set macro_box [$macro getBBox]
    set pin_box [$iterm getBBox]
    set width [[$gate getMaster] getWidth]
    set height [[$gate getMaster] getHeight]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])} {
      set x [expr {[$macro_box xMin] - $halo - $width}]
    } else {
      set x [expr {[$macro_box xMax] + $halo}]
    }
    set y [expr {$pin_y - $height / 2}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr placed
  }
  puts "sram clock gates: $placed placed beside their pins"
}

# Each register gate goes to the mean place of its registers, so that the tree
# below it starts from the middle of its group; the legalizer then moves it by
# the least distance.
proc place_register_clock_gates {block} {
  set placed 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
    if {[llength $sinks] == 0 || [[[[lindex $sinks 0] getInst] getMaster] isBlock]} {
      continue
    }
    set sx 0.0
    set sy 0.0
    foreach sink $sinks {
      set box [$sink getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set master [$inst getMaster]
    set x [expr {round($sx / [llength $sinks] - [$master getWidth] / 2.0)}]
    set y [expr {round($sy / [llength $sinks] - [$master getHeight] / 2.0)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr placed
  }
  puts "register clock gates: $placed placed at the mean of their registers"
}

# Distance of every gate from its sinks: for an SRAM gate the pin, for a
# register gate the mean place of its registers, and the span of the sinks'
# box, in microns.
proc report_clock_gates {block file_name} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set out [open $file_name w]
  puts $out [format "%-60s %-22s %6s %9s %9s" gate cell sinks "to_sinks" "span"]
  set worst_sram 0.0
  set worst_register 0.0
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    incr gates
    set net [[$inst findITerm GCLK] getNet]
    lassign [$inst getLocation] gx gy
    set gx [expr {$gx + [[$inst getMaster] getWidth] / 2}]
    set gy [expr {$gy + [[$inst getMaster] getHeight] / 2}]
    set xs {}
    set ys {}
    set macro_sink 0
    foreach sink [clock_sinks $net] {
      set box [$sink getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[[[$sink getInst] getMaster] isBlock]} {
        set macro_sink 1
      }
    }
    if {[llength $xs] == 0} {
      puts $out [format "%-60s %-22s %6d %9s %9s" [$inst getName] [[$inst getMaster] getName] 0 - -]
      continue
    }
    set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set distance [expr {(abs($cx - $gx) + abs($cy - $gy)) / $dbu}]
    set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / $dbu}]
    if {$macro_sink} {
      set worst_sram [expr {max($worst_sram, $distance)}]
    } else {
      set worst_register [expr {max($worst_register, $distance)}]
    }
    puts $out [format "%-60s %-22s %6d %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
      [llength $xs] $distance $span]
  }
  close $out
  puts [format "clock gates: %d; farthest from its SRAM pin %.2f um, from its registers' mean place %.2f um" \
    $gates $worst_sram $worst_register]
}

# the clock pins below a net, through the buffers of the tree
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isBlock] && [string match {BUF*} [$master getName]]} {
      set out [$inst findITerm Y]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend sinks {*}[clock_sinks [$out getNet]]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}
