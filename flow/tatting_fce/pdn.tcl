source flow/common/setup.tcl
source flow/$design/settings.tcl

read_stage 2_floorplan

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
# A centred array at the bump pitch, at least 10 um inside the die. VDD and
# VSS alternate in both directions, so each rail's bumps are a diagonal step
# (71 um) apart. Every bump column sits over an M9 pair and every bump row
# over an M8 pair, one strap of each rail side by side.
proc bump_axis {length} {
  global bump_pitch
  set count [expr {int(floor(($length - 20.0) / $bump_pitch)) + 1}]
  set first [expr {($length - ($count - 1) * $bump_pitch) / 2}]
  set positions {}
  for {set i 0} {$i < $count} {incr i} {
    lappend positions [expr {$first + $i * $bump_pitch}]
  }
  return $positions
}
set bump_columns [bump_axis $die_width]
set bump_rows [bump_axis $die_height]
set pair_gap 1.0
set mesh_pitch [expr {$bump_pitch / 2}]
proc pair_offset {first origin width} {
  global pair_gap mesh_pitch
  set offset [expr {$first - $pair_gap / 2 - $width / 2 - $origin}]
  return [expr {$offset - floor($offset / $mesh_pitch) * $mesh_pitch}]
}

# core grid
# Rails feed M5 straps in the spine, the strips and the end blocks, and M6
# straps cross those at half the band pitch. In the end blocks the M6 straps
# that would fall into a reserved band are cut at its obstruction, which
# leaves at least one VDD and one VSS strap in every period on either row's
# pattern. M7 runs over the whole die and lands on the partitions' M6 straps.
define_pdn_grid -name core -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$band_pitch / 4 - $m6_width}] \
  -pitch [expr {$band_pitch / 2}] -offset 0.3
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $pair_gap -pitch $mesh_pitch \
  -offset [pair_offset [lindex $bump_rows 0] $core_y $m8_width] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $pair_gap -pitch $mesh_pitch \
  -offset [pair_offset [lindex $bump_columns 0] $core_x $m9_width] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# Their supply pins are the M6 straps, joined to the M7 straps above them.
define_pdn_grid -name partitions -macro -cells $partition_master -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen -failed_via_report $build_dir/reports/pdn_failed_vias.rpt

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

# bump feed points
# Each bump feeds its own rail's M9 strap at three points along the pad, for
# the static drop analysis.
set channel [open $build_dir/reports/bump_sources.toml w]
foreach net {VDD VSS} {
  set points {}
  set column 0
  foreach x $bump_columns {
    set row 0
    foreach y $bump_rows {
      set rail [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
      if {$rail eq $net} {
        set strap_x [expr {$net eq "VDD" ? $x - $pair_gap / 2 - $m9_width / 2 : $x + $pair_gap / 2 + $m9_width / 2}]
        foreach step {-6.0 0.0 6.0} {
          lappend points [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $step}]]
        }
      }
      incr row
    }
    incr column
  }
  puts $channel "sources.$net = \[[join $points {, }]\]"
}
close $channel
puts "bumps: [llength $bump_columns] x [llength $bump_rows] at $bump_pitch um"

save_stage 3_pdn
