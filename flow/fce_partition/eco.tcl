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

# only the resized drivers move while they are legalized
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $leaf_drivers $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set touched_nets {}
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
