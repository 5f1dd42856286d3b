source flow/common/setup.tcl
source flow/$design/settings.tcl

read_stage final
source flow/$design/partitions.tcl
set ::clock_tree_built 1
read_constraints
foreach corner $spef_corners {
  if {$corner in [lmap scene [sta::scenes] {$scene name}]} {
    read_spef -corner $corner $build_dir/final_$corner.spef
  }
}
set clock_report_stage final
source flow/$design/report_clock.tcl
