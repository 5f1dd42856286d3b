source flow/common/setup.tcl
source flow/$design/settings.tcl

read_stage 2_floorplan
source flow/$design/partitions.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# bumps
# A centred array at the bump pitch, with every landing inside the die. VDD
# and VSS alternate in both directions, so each rail's bumps are a diagonal
# step (71 um) apart.
proc bump_axis {length} {
  global bump_pitch landing_size landing_clearance
  set margin [expr {$landing_size / 2 + $landing_clearance}]
  set count [expr {int(floor(($length - 2 * $margin) / $bump_pitch)) + 1}]
  set first [expr {($length - ($count - 1) * $bump_pitch) / 2}]
  set positions {}
  for {set i 0} {$i < $count} {incr i} {
    lappend positions [expr {$first + $i * $bump_pitch}]
  }
  return $positions
}
set bump_columns [bump_axis $die_width]
set bump_rows [bump_axis $die_height]
set bumps {}
set column 0
foreach x $bump_columns {
  set row 0
  foreach y $bump_rows {
    lappend bumps [list [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}] $x $y]
    incr row
  }
  incr column
}

# The M8 and M9 straps of the two rails alternate every half mesh pitch, and
# eight of them centre on every bump, since the bump pitch is eight mesh
# pitches.
set half_pitch [expr {$mesh_pitch / 2}]
proc mesh_offset {first origin} {
  global mesh_width mesh_pitch half_pitch
  set offset [expr {$first + $half_pitch / 2 - $origin}]
  return [expr {$offset - floor($offset / $mesh_pitch) * $mesh_pitch}]
}

# M7 lattice
# The M7 straps run over the whole die on the partitions' landing lattice,
# which every partition must share. Offsets count to a strap's centre.
set partition_x {}
dict for {number inst} $partitions {
  lappend partition_x [microns [[$inst getBBox] xMin]]
}
set partition_x [lsort -real -unique $partition_x]
set landing_offset [expr {[lindex $partition_x 0] + $landing_vdd_x - $core_x}]
set landing_offset [expr {$landing_offset - floor($landing_offset / $landing_pitch) * $landing_pitch}]
set off_lattice 0
foreach x $partition_x {
  set steps [expr {($x - [lindex $partition_x 0]) / $landing_pitch}]
  if {abs($steps - round($steps)) > 1e-6} {
    incr off_lattice
  }
}
puts "m7 lattice: $off_lattice partition columns off the landing lattice"

# core grid
# Rails feed M5 straps in the spine, the strips and the end blocks, and M6
# straps cross those at half the band pitch. In the end blocks the M6 straps
# that would fall into a reserved band are cut at its obstruction, which
# leaves at least one VDD and one VSS strap in every period on either row's
# pattern.
define_pdn_grid -name core -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$band_pitch / 4 - $m6_width}] \
  -pitch [expr {$band_pitch / 2}] -offset 0.3
add_pdn_stripe -grid core -layer M7 -width $landing_width -spacing [expr {$landing_pitch / 2 - $landing_width}] \
  -pitch $landing_pitch -offset $landing_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$half_pitch - $mesh_width}] -pitch $mesh_pitch \
  -offset [mesh_offset [lindex $bump_rows 0] $core_y] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$half_pitch - $mesh_width}] -pitch $mesh_pitch \
  -offset [mesh_offset [lindex $bump_columns 0] $core_x] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# Their supply pins are the landing sites of the M7 straps above them.
define_pdn_grid -name partitions -macro -cells $partition_master -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen -failed_via_report $build_dir/reports/pdn_failed_vias.rpt

# bump landings
# Under each bump the other rail's M9 straps are cut back by the wide-metal
# spacing, and straps of the bump's own rail take their place, joined to its
# M8 straps below. A landing is then eight M9 straps of one rail.
set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
proc um {value} {
  return [expr {round($value * $::dbu)}]
}
proc net_shapes {net kind} {
  global m8 m9
  set shapes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {$kind eq "via"} {
        if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[$box getBlockVia] getBottomLayer] eq $m8} {
          lappend shapes $box
        }
      } elseif {![$box isVia] && [$box getTechLayer] eq [set $kind]} {
        lappend shapes $box
      }
    }
  }
  return $shapes
}
set stacks [dict create]
foreach net {VDD VSS} {
  dict set stacks $net [[lindex [net_shapes $net via] 0] getBlockVia]
}
set half_landing [expr {$landing_size / 2}]
set filled 0
foreach bump $bumps {
  lassign $bump rail x y
  set other [expr {$rail eq "VDD" ? "VSS" : "VDD"}]
  set x0 [um [expr {$x - $half_landing}]]
  set x1 [um [expr {$x + $half_landing}]]
  set y0 [um [expr {$y - $half_landing}]]
  set y1 [um [expr {$y + $half_landing}]]
  set cut0 [expr {$y0 - [um $landing_clearance]}]
  set cut1 [expr {$y1 + [um $landing_clearance]}]
  set strap_wire [lindex [[[ord::get_db_block] findNet $rail] getSWires] 0]
  set other_wire [lindex [[[ord::get_db_block] findNet $other] getSWires] 0]
  set columns {}
  foreach strap [net_shapes $other m9] {
    if {[$strap xMax] <= $x0 || [$strap xMin] >= $x1 || [$strap yMax] <= $cut0 || [$strap yMin] >= $cut1} {
      continue
    }
    lassign [list [$strap xMin] [$strap xMax] [$strap yMin] [$strap yMax] [$strap getSWire]] sx0 sx1 sy0 sy1 swire
    lappend columns [list $sx0 $sx1]
    odb::dbSBox_destroy $strap
    if {$sy0 < $cut0} {
      odb::dbSBox_create $swire $m9 $sx0 $sy0 $sx1 $cut0 STRIPE
    }
    if {$sy1 > $cut1} {
      odb::dbSBox_create $swire $m9 $sx0 $cut1 $sx1 $sy1 STRIPE
    }
  }
  foreach via [net_shapes $other via] {
    lassign [$via getViaXY] vx vy
    foreach column $columns {
      if {$vx > [lindex $column 0] && $vx < [lindex $column 1] && $vy > $cut0 && $vy < $cut1} {
        odb::dbSBox_destroy $via
        break
      }
    }
  }
  set rail_m8 [net_shapes $rail m8]
  foreach column $columns {
    lassign $column sx0 sx1
    odb::dbSBox_create $strap_wire $m9 $sx0 $y0 $sx1 $y1 STRIPE
    foreach strap $rail_m8 {
      if {[$strap yMin] >= $y0 && [$strap yMax] <= $y1 && [$strap xMin] <= $sx0 && [$strap xMax] >= $sx1} {
        odb::dbSBox_create $strap_wire [dict get $stacks $rail] [expr {($sx0 + $sx1) / 2}] \
          [expr {([$strap yMin] + [$strap yMax]) / 2}] STRIPE
      }
    }
    incr filled
  }
}
puts "landings: [llength $bumps] bumps, $filled straps of the other rail replaced"

# no supply shape or via landing in a reserved band
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend bands $box
  }
}
set in_band 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      set boxes [expr {[$wire isVia] ? [$wire getViaBoxes] : [list $wire]}]
      foreach box $boxes {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M6"} {
          continue
        }
        foreach band $bands {
          if {[$box xMin] < [$band xMax] && [$band xMin] < [$box xMax] && [$box yMin] < [$band yMax] && [$band yMin] < [$box yMax]} {
            incr in_band
          }
        }
      }
    }
  }
}
puts "m6 bands: $in_band supply shapes inside"

# landing feed points
# Points along the centre of each M9 strap of a landing, for the static drop
# analysis: the sign-off configuration includes this file.
set channel [open $build_dir/reports/bump_sources.toml w]
puts $channel "# generated by flow/tatting_fce/pdn.tcl: feed points over the bump landings"
set feed_count [expr {int(floor($landing_size / $landing_feed_step))}]
foreach net {VDD VSS} {
  set points {}
  foreach bump $bumps {
    lassign $bump rail x y
    if {$rail ne $net} {
      continue
    }
    foreach strap [net_shapes $net m9] {
      set sx [expr {([$strap xMin] + [$strap xMax]) / 2.0 / $dbu}]
      if {abs($sx - $x) > $half_landing || [$strap yMin] > [um [expr {$y - $half_landing}]] || [$strap yMax] < [um [expr {$y + $half_landing}]]} {
        continue
      }
      for {set i 0} {$i < $feed_count} {incr i} {
        set sy [expr {$y + ($i - ($feed_count - 1) / 2.0) * $landing_feed_step}]
        lappend points [format {["M9", %.3f, %.3f]} $sx $sy]
      }
    }
  }
  puts $channel "power.sources.$net = \[\n  [join $points ",\n  "]\n\]"
}
close $channel
puts "bumps: [llength $bump_columns] x [llength $bump_rows] at $bump_pitch um"

save_stage 3_pdn
