proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# outer ports that no partition pin faces keep to their partition's span of the edge
foreach bterm [$block getBTerms] {
  if {[regexp {^(?:desc|keep)(\d)_} [$bterm getName] -> number] && [$bterm getFirstPinPlacementStatus] ne "FIXED"} {
    set box [partition_box $number]
    set edge [expr {$number < 4 ? "top" : "bottom"}]
    set_io_pin_constraint -pin_names [$bterm getName] -region $edge:[microns [$box xMin]]-[microns [$box xMax]]
  }
}

# Scan ports of column c go to the north and south mouths of the channel east
# of the column, beside the partitions' test pins at the east corner of their
# spine edges. Column 3 has its ports in the east end block. The top's own
# chain k leaves from the north mouth east of column k.
for {set column 0} {$column < 4} {incr column} {
  set west [expr {[microns [[partition_box $column] xMax]] + 0.2}]
  if {$column < 3} {
    set east [expr {[microns [[partition_box [expr {$column + 1}]] xMin]] - 0.2}]
  } else {
    set east [expr {$west + $channel_width}]
  }
  set north_names {}
  set south_names {}
  for {set k 0} {$k < $scan_chains} {incr k} {
    foreach port {scan_in scan_out} {
      lappend north_names "$port\[[expr {4 * $column + $k}]\]"
      lappend south_names "$port\[[expr {4 * ($column + 4) + $k}]\]"
    }
  }
  foreach port {scan_in scan_out} {
    lappend north_names "$port\[[expr {$first_top_chain + $column}]\]"
  }
  set_io_pin_constraint -pin_names $north_names -region top:$west-$east
  set_io_pin_constraint -pin_names $south_names -region bottom:$west-$east
}

# configuration, test access and reset at the west end; records at the east end
set_io_pin_constraint -pin_names [port_names $west_ports] -region left:*
set_io_pin_constraint -pin_names [port_names $east_ports] -region right:*
place_pins \
  -hor_layers $pin_layer_horizontal \
  -ver_layers $pin_layer_vertical \
  -corner_avoidance 1.0 \
  -min_distance $pin_spacing

