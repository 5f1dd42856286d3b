source flow/common/setup.tcl
source flow/$design/settings.tcl

read_stage 6_route
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# timing on the routed wires
# Repair before routing prices wires at the platform's mean resistance. The
# last slew, setup and hold misses are repaired here on the extracted wires,
# and only the cells that the repair adds or resizes move and get new wiring
# (run p18: 11 pins over the slew limit and the record count 7 ps short).
# The timer reads extracted wires only from a SPEF.
proc read_extracted {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::build_dir/$name.spef
  read_spef $::build_dir/$name.spef
}
read_extracted 7_eco_before
puts "eco: before repair"
report_wns
report_tns
report_worst_slack -min

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# scan_en and test_mode are held by case analysis, which keeps repair off
# their trees, so it is lifted for the slew repair (run p25a: 46 scan enable
# pins of the widened outline at 0.375 ns, against 0.32).
remove_fillers
global_route -start_incremental
set held_ports {scan_en test_mode}
unset_case_analysis [get_ports $held_ports]
repair_design
set_case_analysis 0 [get_ports $held_ports]
repair_timing -setup -setup_margin $eco_setup_margin
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin

# cells that the repair added or resized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] cells added or resized"

if {[llength $changed] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched_nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched_nets $net
      }
    }
  }
  foreach net [lsort -unique $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt {*}[tool_options detailed_route]
} else {
  global_route -end_incremental
}

filler_placement $filler_cells
global_connect
check_placement -verbose

read_extracted 7_eco_after
puts "eco: after repair"
report_wns
report_tns
report_worst_slack -min

save_stage 7_eco
