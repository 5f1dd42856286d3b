source flow/common/setup.tcl
source flow/$design/settings.tcl

read_stage 2_floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# The M6 straps sit in the outer two thirds of every band period, VDD below the
# reserved band and VSS above it, so no strap and no via lands in a band. The
# offsets count from the core's lower edge.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_y [expr {[$core yMin] / double($dbu)}]
proc band_offset {centre} {
  global m6_width core_y band_pitch
  set offset [expr {$centre - $m6_width / 2 - $core_y}]
  return [expr {$offset - floor($offset / $band_pitch) * $band_pitch}]
}

define_pdn_grid -name core -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $band_pitch -offset [band_offset $m6_vdd_centre] \
  -nets VDD
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $band_pitch -offset [band_offset $m6_vss_centre] \
  -nets VSS
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# M5 straps across the SRAM's horizontal M4 supply stripes, tied to the M6
# straps that pass over the macro row. They are centred on the macro and stay
# clear of both long edges, because a strap next to the pin edge takes the
# M5 tracks and via sites that the router needs to reach the M4 pins. The
# grid's halo keeps the core's straps as far from the macro as the rows.
# A set is one VDD and one VSS strap, half a pitch apart, and the offset
# counts from the macro's own edge.
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_set_width [expr {$sram_m5_pitch / 2 + $sram_m5_width}]
set sram_sets [expr {int(($sram_width - 2 * $sram_m5_clearance - $sram_set_width) / $sram_m5_pitch) + 1}]
set sram_span [expr {($sram_sets - 1) * $sram_m5_pitch + $sram_set_width}]
define_pdn_grid -name sram -macro -cells $sram_master -halo [list $sram_halo_x $sram_grid_halo_y]
add_pdn_stripe -grid sram -layer M5 -width $sram_m5_width -pitch $sram_m5_pitch \
  -offset [expr {($sram_width - $sram_span) / 2}] -number_of_straps $sram_sets
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen -failed_via_report $build_dir/reports/pdn_failed_vias.rpt

# supply pins at the top's landing sites
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set sites 0
foreach {net sig_type first_x} [list VDD POWER $landing_vdd_x VSS GROUND $landing_vss_x] {
  set supply [$block findNet $net]
  set port [lindex [$supply getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $supply $net]
  }
  $port setSigType $sig_type
  $port setIoType INOUT
  foreach swire [$supply getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m6} {
        continue
      }
      for {set x $first_x} {$x + $landing_width / 2 <= [$wire xMax] / double($dbu)} {set x [expr {$x + $landing_pitch}]} {
        if {$x - $landing_width / 2 < [$wire xMin] / double($dbu)} {
          continue
        }
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin $m6 [expr {round(($x - $landing_width / 2) * $dbu)}] [$wire yMin] \
          [expr {round(($x + $landing_width / 2) * $dbu)}] [$wire yMax]
        $pin setPlacementStatus FIRM
        incr sites
      }
    }
  }
}
puts "supply pins: $sites landing sites"

save_stage 3_pdn
