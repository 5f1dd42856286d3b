source flow/common/setup.tcl
source flow/$design/settings.tcl

# The routed top of release 1.0 is the start. Every 1.0 cell keeps its place,
# and the new cells go on free sites next to the pins that they serve.
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

remove_fillers
global_route -start_incremental

# registers by their RTL name, without the escapes and the cell suffix
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] -> rtl_name]} {
    dict set registers $rtl_name $inst
  }
}
proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "eco: no register $name"
  }
  return [dict get $registers $name]
}

# Every flop of the top has QN alone, so a register's true value is the
# complement of its output net.
proc inverted_output {name} {
  return [[[register $name] findITerm QN] getNet]
}

set added_cells {}
set touched_nets {}

proc add_cell {master_name name location inputs} {
  global block added_cells touched_nets
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set cell [odb::dbInst_create $block $master $name]
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  foreach {pin net} $inputs {
    [$cell findITerm $pin] connect $net
    lappend touched_nets $net
  }
  set output [odb::dbNet_create $block ${name}_y]
  [$cell findITerm Y] connect $output
  lappend touched_nets $output
  lappend added_cells $cell
  return $output
}

proc location_of {inst} {
  return [$inst getLocation]
}

# A register output that the ECO reads gets a buffer beside the register, so
# that its own load grows by one input pin. Without it, the path from
# u_column2.req_addr[4] to local_data, which had over 50 ps of slack in 1.0,
# missed by 70 ps (trial run e01).
proc tapped_output {name} {
  set source [register $name]
  set label [string map {. _ [ _ ] {}} $name]
  return [add_cell BUFx4f_ASAP7_75t_R eco_${label}_tap [location_of $source] [list A [inverted_output $name]]]
}

# centre of a set of cells, for the cell that drives them
proc centre_of {cells} {
  set x 0
  set y 0
  foreach cell $cells {
    lassign [$cell getLocation] cell_x cell_y
    set x [expr {$x + $cell_x}]
    set y [expr {$y + $cell_y}]
  }
  set count [llength $cells]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# AND of nets, in a tree of AND3 gates
proc and_tree {prefix nets location} {
  set level 0
  while {[llength $nets] > 1} {
    set next {}
    set index 0
    for {set i 0} {$i < [llength $nets]} {incr i 3} {
      set group [lrange $nets $i [expr {$i + 2}]]
      switch [llength $group] {
        1 { lappend next [lindex $group 0] }
        2 { lappend next [add_cell AND2x2_ASAP7_75t_R ${prefix}_and${level}_$index $location \
              [list A [lindex $group 0] B [lindex $group 1]]] }
        3 { lappend next [add_cell AND3x1_ASAP7_75t_R ${prefix}_and${level}_$index $location \
              [list A [lindex $group 0] B [lindex $group 1] C [lindex $group 2]]] }
      }
      incr index
    }
    set nets $next
    incr level
  }
  return [lindex $nets 0]
}

# a register's D pin taken through a new gate; D in the list of inputs
# stands for the old D net, which keeps its driver and feeds the gate
proc gate_d_pin {flop master_name name inputs} {
  global touched_nets
  set d_pin [$flop findITerm D]
  set old_net [$d_pin getNet]
  lappend touched_nets $old_net
  $d_pin disconnect
  set inputs [lmap item $inputs {expr {$item eq "D" ? $old_net : $item}}]
  $d_pin connect [add_cell $master_name $name [location_of $flop] $inputs]
}

# groups of at most size cells, by halving each set across its longer side
proc bisect {cells size} {
  if {[llength $cells] <= $size} {
    return [list $cells]
  }
  set xs [lmap cell $cells {lindex [$cell getLocation] 0}]
  set ys [lmap cell $cells {lindex [$cell getLocation] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap cell $cells {list $cell [lindex [$cell getLocation] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  set lower [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 0}]
  set upper [lmap item [lrange $sorted $half end] {lindex $item 0}]
  return [concat [bisect $lower $size] [bisect $upper $size]]
}

# statistics clear
# In column c the clear is the request register's write of CONTROL (word
# 0x001) with bit 1 set. keep is its complement, and every counter bit's D
# is ANDed with it. A driver of keep feeds one leaf buffer for each group of
# counter bits taken in order along the row.
set leaf_loads 16
set gated_registers 0
for {set column 0} {$column < 4} {incr column} {
  set unit u_column$column
  set sources [list $unit.req_valid $unit.req_write $unit.req_addr\[0\] $unit.req_wdata\[1\]]
  for {set bit 9} {$bit >= 1} {incr bit -1} {
    lappend sources $unit.req_addr\[$bit\]
  }
  set anchor [centre_of [lmap name $sources {register $name}]]

  set zero_bits {}
  for {set bit 9} {$bit >= 1} {incr bit -1} {
    lappend zero_bits [tapped_output $unit.req_addr\[$bit\]]
  }
  set upper_zero [and_tree eco_${unit}_clear_addr $zero_bits $anchor]
  set other_false [add_cell OR4x1_ASAP7_75t_R eco_${unit}_clear_other $anchor \
    [list A [tapped_output $unit.req_valid] B [tapped_output $unit.req_write] \
       C [tapped_output $unit.req_addr\[0\]] D [tapped_output $unit.req_wdata\[1\]]]]
  set upper_nonzero [add_cell INVx1_ASAP7_75t_R eco_${unit}_clear_addr_inv $anchor [list A $upper_zero]]
  set keep [add_cell OR2x6_ASAP7_75t_R eco_${unit}_stat_keep $anchor [list A $other_false B $upper_nonzero]]

  set counters {}
  foreach name [dict keys $registers] {
    if {[string first "$unit.stat_count\[" $name] == 0} {
      lappend counters [register $name]
    }
  }
  if {[llength $counters] != 448} {
    error "eco: $unit has [llength $counters] counter bits, 448 expected"
  }
  # The trunk stands at the centre of the column's counters. At the decode,
  # 125 um from its farthest branch, it gave that branch 337 ps of input
  # slew against 320 (run e04).
  set trunk [add_cell BUFx12f_ASAP7_75t_R eco_${unit}_stat_keep_trunk [centre_of $counters] [list A $keep]]
  set leaves 0
  set branch_index 0
  foreach branch_group [bisect $counters [expr {[llength $counters] / 4}]] {
    set branch [add_cell BUFx12f_ASAP7_75t_R eco_${unit}_stat_keep_branch$branch_index [centre_of $branch_group] \
      [list A $trunk]]
    foreach group [bisect $branch_group $leaf_loads] {
      set leaf [add_cell BUFx6f_ASAP7_75t_R eco_${unit}_stat_keep_leaf$leaves [centre_of $group] [list A $branch]]
      foreach flop $group {
        set bit_name [string map {\\ {} [ _ ] {}} [regsub {\$.*$} [$flop getName] {}]]
        gate_d_pin $flop AND2x2_ASAP7_75t_R eco_${bit_name}_clear [list A D B $leaf]
        incr gated_registers
      }
      incr leaves
    }
    incr branch_index
  }
  puts "eco: $unit clear decoded from its request register, [llength $counters] counter bits gated,\
    $branch_index branch and $leaves leaf buffers"
}

# revision registers
# ID moves from 0x7FCE0001 to 0x7FCE0002. In STATE_READ_ACCEPT (3'd1) rdata
# takes the ID term, so bit 0 loses it there and bit 1 gains it.
set anchor [centre_of [lmap name {u_axi.state[0] u_axi.state[1] u_axi.state[2]} {register $name}]]
set state_high [add_cell NAND2x1_ASAP7_75t_R eco_u_axi_read_accept_upper $anchor \
  [list A [tapped_output u_axi.state\[1\]] B [tapped_output u_axi.state\[2\]]]]
set read_accept [add_cell NOR2x1_ASAP7_75t_R eco_u_axi_read_accept $anchor \
  [list A [tapped_output u_axi.state\[0\]] B $state_high]]
set not_read_accept [add_cell INVx1_ASAP7_75t_R eco_u_axi_read_accept_inv $anchor [list A $read_accept]]
set id_bit0 [[[register u_axi.rdata\[0\]] findITerm D] getNet]
gate_d_pin [register u_axi.rdata\[1\]] AO21x1_ASAP7_75t_R eco_u_axi_rdata_1_id [list A1 $id_bit0 A2 $read_accept B D]
gate_d_pin [register u_axi.rdata\[0\]] AND2x2_ASAP7_75t_R eco_u_axi_rdata_0_id [list A D B $not_read_accept]

# IDCODE moves from 0x1FCE0A01 to 0x2FCE0A01. In CAPTURE_DR (4'h6) with
# IDCODE (4'b0001) selected, dr_shift bit 28 captures 0 and bit 29 captures 1.
# The decode stands among the TAP's state and instruction registers, and
# strong buffers at a third and two thirds of the way carry its result to
# dr_shift, about 200 um away. With the decode beside dr_shift, the inputs
# from the instruction register reached 614 ps of slew against 320 (run e04),
# and with one buffer at the decode, its load pins 348 ps (run e05).
set capture_sources {u_tap.state[3] 0 u_tap.state[2] 1 u_tap.state[1] 1 u_tap.state[0] 0
                     u_tap.instruction[3] 0 u_tap.instruction[2] 0 u_tap.instruction[1] 0
                     u_tap.instruction[0] 1}
set anchor [centre_of [lmap {name value} $capture_sources {register $name}]]
set true_bits {}
foreach {name value} $capture_sources {
  set net [tapped_output $name]
  if {$value} {
    set net [add_cell INVx1_ASAP7_75t_R eco_[string map {. _ [ _ ] {}} $name]_true $anchor [list A $net]]
  }
  lappend true_bits $net
}
set capture_idcode [add_cell BUFx12f_ASAP7_75t_R eco_u_tap_capture_idcode_drive $anchor \
  [list A [and_tree eco_u_tap_capture_idcode $true_bits $anchor]]]
lassign $anchor anchor_x anchor_y
lassign [location_of [register u_tap.dr_shift\[28\]]] target_x target_y
foreach step {1 2} {
  set x [expr {$anchor_x + ($target_x - $anchor_x) * $step / 3}]
  set y [expr {$anchor_y + ($target_y - $anchor_y) * $step / 3}]
  set capture_idcode [add_cell BUFx12f_ASAP7_75t_R eco_u_tap_capture_idcode_repeat$step [list $x $y] \
    [list A $capture_idcode]]
}
set no_capture_idcode [add_cell INVx1_ASAP7_75t_R eco_u_tap_capture_idcode_inv \
  [list $target_x $target_y] [list A $capture_idcode]]
gate_d_pin [register u_tap.dr_shift\[28\]] AND2x2_ASAP7_75t_R eco_u_tap_dr_shift_28_idcode [list A D B $no_capture_idcode]
gate_d_pin [register u_tap.dr_shift\[29\]] OR2x2_ASAP7_75t_R eco_u_tap_dr_shift_29_idcode [list A D B $capture_idcode]

# power pins of the new cells
global_connect

# Only the new cells move while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched_nets [lsort -unique $touched_nets]
puts "eco: [llength $added_cells] cells added, $gated_registers counter bits gated, [llength $touched_nets] nets touched"
set log [open $build_dir/reports/eco_changes.txt w]
foreach cell $added_cells {
  lassign [$cell getLocation] x y
  puts $log [format "cell %s %s %.3f %.3f" [$cell getName] [[$cell getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach net $touched_nets {
  puts $log "net [$net getName]"
}
close $log

# new wiring for every net whose pins changed
foreach net $touched_nets {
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

save_stage 6_route
