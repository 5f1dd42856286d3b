source flow/common/setup.tcl

set view $::env(VIEW)
set view_dir $::env(VIEW_DIR)
set stage $::env(VIEW_STAGE)
file mkdir $view_dir
read_stage $stage
set routed [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]

# abstract
# Every layer that the partition uses is closed over its whole outline, so the
# top routes over it on M7 alone and keeps clear of the reserved M6 bands.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  exit
}

# constraints of a mode, written out whole for the top's integration
# The tree is built in the final database, so port delays count from its mean
# arrival, as in sign-off.
if {$view eq "sdc"} {
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
  write_sdc $view_dir/${design}_$::env(MODE).sdc
  exit
}

# timing model, one corner a session
# The clock alone is constrained. A driving cell on clk would be counted into
# every arc, and case analysis on scan_en or test_mode would drop the scan and
# test arcs that the top times in its other modes.
create_clock -name clk -period 943 [get_ports clk]
set placed 1
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    set placed 0
    break
  }
}
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} elseif {$placed} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$view -cell_name $design $view_dir/${design}_$view.lib
