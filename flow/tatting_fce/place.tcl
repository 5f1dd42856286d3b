source flow/common/setup.tcl
source flow/$design/settings.tcl

read_stage 3_pdn
read_constraints
source flow/$design/partitions.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
tool_settings top_repair

# strips held for the port buffers
# The placer pushes cells that start over a partition out to the nearest free
# rows, which for half of them are the strips, about 90 um from the spine by
# way of a channel. The strips are blocked until the port buffers go in.
set die [$block getDieArea]
set core [$block getCoreArea]
set strips {}
foreach {low high} [list [$core yMin] [[partition_box 4] yMin] [[partition_box 0] yMax] [$core yMax]] {
  lappend strips [create_blockage -region [list [microns [$die xMin]] [microns $low] [microns [$die xMax]] [microns $high]]]
}

# placement
# The column logic has only the spine and the end blocks for rows. A
# placement by wire length gives the pin placer its cell positions for the
# ports at the ends, and the timing-driven placement starts from it.
global_placement -skip_io -density $place_density
source flow/$design/pins.tcl
global_placement -timing_driven -skip_initial_place -density $place_density

# clock gates amid their registers
source flow/common/clock_gates.tcl
place_register_clock_gates [ord::get_db_block]
source flow/$design/scan_stitch.tcl
foreach strip $strips {
  odb::dbBlockage_destroy $strip
}

# port buffers and electrical repair
# Each buffer starts at its port, so the outer ports' buffers are legalized
# into the strip between the port and its partition pin. scan_en is held in
# the functional constraints, so it gets its port buffer by hand, and the
# repair is told to buffer ports under case analysis, which builds its tree.
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer_cell
insert_buffer -net scan_en -buffer_cell $port_buffer_cell -buffer_name scan_en_port_buffer -net_name scan_en_buffered
detailed_placement
reorder_scan_segments
repair_design {*}[tool_options port_repair]
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 20 -format full -fields {fanout} \
  > $build_dir/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build_dir/reports/place_hold.rpt
report_wns
report_tns
report_worst_slack -min
report_clock_gates [ord::get_db_block] $build_dir/reports/place_clock_gates.rpt

# utilization of the spine, the strips and the end blocks
set west [[partition_box 0] xMin]
set east [[partition_box 3] xMax]
set south [[partition_box 4] yMax]
set north [[partition_box 0] yMin]
proc region_of {x y} {
  global west east south north
  if {$y >= $south && $y < $north} {
    return spine
  }
  if {$y < [[partition_box 4] yMin] || $y >= [[partition_box 0] yMax]} {
    return strips
  }
  return ends
}
set used [dict create spine 0 strips 0 ends 0]
set free [dict create spine 0 strips 0 ends 0]
set cells [dict create spine 0 strips 0 ends 0]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr free [region_of [$box xMin] [$box yMin]] [expr {[$box dx] * [$box dy]}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict incr used $region [expr {[$box dx] * [$box dy]}]
  if {[$master getType] ne "CORE_WELLTAP" && ![string match TAPCELL* [$master getName]]} {
    dict incr cells $region
  }
}
set channel [open $build_dir/reports/regions.rpt w]
puts $channel [format "%-8s %8s %12s %12s %6s" region cells "cells um2" "rows um2" util]
foreach region {spine strips ends} {
  set area [expr {[dict get $used $region] / double($dbu * $dbu)}]
  set rows [expr {[dict get $free $region] / double($dbu * $dbu)}]
  puts $channel [format "%-8s %8d %12.1f %12.1f %5.1f%%" $region [dict get $cells $region] $area $rows \
    [expr {100.0 * $area / $rows}]]
}
puts $channel [format "%-8s %8d" placed [expr {[dict get $cells spine] + [dict get $cells strips] + [dict get $cells ends]}]]
close $channel

save_stage 4_place
write_verilog $build_dir/4_place.v
