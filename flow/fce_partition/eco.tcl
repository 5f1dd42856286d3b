source flow/common/setup.tcl
source flow/$design/settings.tcl

read_stage 6_route
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

remove_fillers
global_route -start_incremental

# SRAM leaf drivers
# The SRAM clock pins joined the register leaf nets after the tree was built,
# and each carries 25 fF, as much as some 40 register clock pins. A BUFx8 leaf
# with both pins of an SRAM gave 84 ps of clock slew at the typical corner,
# against 60 ps allowed, so the drivers of those leaves are resized. Those
# leaves were also the latest of the tree, and now arrive earlier.
set leaf_drivers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $sram_clock_pin_names {
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [lsearch -exact $leaf_drivers [$iterm getInst]] < 0} {
        lappend leaf_drivers [$iterm getInst]
      }
    }
  }
}

set touched_nets {}

# SRAM clock pins on a leaf driver of their own
# A leaf that drives both pins of an SRAM and some 46 register clock pins
# still gave 80 ps of clock slew at the typical corner with a BUFx16f (run
# p10). The SRAM pins move to a second driver of the same size on the same
# parent net, so the depth of the tree stays as it was. The rows end up to
# 4 um past the last M5 strap before an SRAM, and a driver placed at the
# row's end by the clock pins pulled that rail stub 0.71% down, against 0.6%
# allowed. It is placed on the nearest full-height VDD strap instead.
set core_height [[$block getCoreArea] dy]
set strap_centres {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5" && [$wire getDY] > $core_height / 2} {
      lappend strap_centres [expr {([$wire xMin] + [$wire xMax]) / 2}]
    }
  }
}
proc nearest_strap {x} {
  global strap_centres
  set best [lindex $strap_centres 0]
  foreach centre $strap_centres {
    if {abs($centre - $x) < abs($best - $x)} {
      set best $centre
    }
  }
  return $best
}
set master [[ord::get_db] findMaster $sram_leaf_buffer]
set split_drivers {}
foreach driver $leaf_drivers {
  set input_net [[$driver findITerm A] getNet]
  set leaf_net [[$driver findITerm Y] getNet]
  set sram_pins {}
  set register_pins 0
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend sram_pins $iterm
    } else {
      incr register_pins
    }
  }
  if {$register_pins == 0} {
    continue
  }
  set name "[$driver getName]_sram"
  set buffer [odb::dbInst_create $block $master $name]
  set pin_box [[lindex $sram_pins 0] getBBox]
  $buffer setLocation [expr {[nearest_strap [$pin_box xMin]] - [$master getWidth] / 2}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set sram_net [odb::dbNet_create $block "${name}_net"]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  foreach iterm $sram_pins {
    $iterm disconnect
    $iterm connect $sram_net
  }
  lappend split_drivers $buffer
  lappend touched_nets $input_net $leaf_net $sram_net
}
puts "eco: [llength $split_drivers] SRAM leaves split from their registers"

# only the resized and new drivers move while they are legalized
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact [concat $leaf_drivers $split_drivers] $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach driver $leaf_drivers {
  replace_cell [$driver getName] $sram_leaf_buffer
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lappend touched_nets [$iterm getNet]
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $leaf_drivers] SRAM leaf drivers now $sram_leaf_buffer"
foreach buffer $split_drivers {
  lassign [$buffer getLocation] x y
  puts [format "eco: %s at (%.3f, %.3f)" [$buffer getName] [expr {$x / double([$block getDbUnitsPerMicron])}] \
    [expr {$y / double([$block getDbUnitsPerMicron])}]]
}

# new wiring for the nets whose pins moved
foreach net [lsort -unique $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_drc.rpt {*}[tool_options detailed_route]

filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage 7_eco
