source flow/common/setup.tcl
source flow/$design/settings.tcl

read_verilog $build_dir/1_synth.v
link_design $design
read_constraints

source flow/$design/scan_swap.tcl

# cell area after the scan swap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# registers by unit
# Synthesis names only registers after the units, so these counts show where
# the flops are, and the rest of the logic shows up in the total alone.
set units [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDFH* $master_name] && ![string match DFF* $master_name]} {
    continue
  }
  set unit top
  regexp {^(g_bank\\?\[\d+\\?\]\.u_\w+|u_\w+)\.} [$inst getName] -> unit
  set unit [string map {\\ {}} $unit]
  dict incr units $unit
}
set channel [open $build_dir/reports/flops_by_unit.rpt w]
dict for {unit flops} $units {
  puts $channel [format "%-24s %6d" $unit $flops]
}
close $channel

set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set sram_area [expr {[llength $srams] * $sram_width * $sram_height}]

# outline
# The die is a whole number of band periods high, and its width is a multiple
# of 0.432 um, the least common multiple of the site width and the M5 pitch.
set core_needed [expr {$cell_area * $routed_growth / $utilization + $sram_area}]
set die_height_wanted [expr {sqrt($core_needed / $aspect_ratio) + 2 * $die_margin_y}]
set periods [expr {max(1, round($die_height_wanted / $band_pitch))}]
set die_height [expr {$periods * $band_pitch}]
set core_height [expr {$die_height - 2 * $die_margin_y}]
set width_step 0.432
set die_width [expr {ceil(($core_needed / $core_height + 2 * $die_margin_x) / $width_step - 1e-6) * $width_step}]
puts [format "outline from the cells: cells %.1f um2, srams %.1f um2, die %.3f x %.3f um" \
  $cell_area $sram_area $die_width $die_height]

# The outline is set from the routed cells of run p24 (6,916.5 um2 at 54%),
# because the growth of run p08 undercounts the eight-port record queue, and
# the top's rows and landing lattice are built around it.
lassign $die_outline die_width die_height
set core_width [expr {$die_width - 2 * $die_margin_x}]
set core_height [expr {$die_height - 2 * $die_margin_y}]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin_x $die_margin_y [expr {$die_width - $die_margin_x}] [expr {$die_height - $die_margin_y}]] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SRAM row
# Banks go west to east in pairs that face each other: the even bank MY with
# its pins east, the odd bank R0 with its pins west, and the two RMW pipelines
# in the channel between them. Neighbouring pairs stand back to back, and the
# row runs from the west to the east edge of the core. With an odd number of
# banks the last one stands alone, pins east, with its channel at the core edge.
proc bank_number {inst} {
  regexp {(\d+)} [$inst getName] -> number
  return $number
}
set srams [lsort -command {apply {{a b} {expr {[bank_number $a] - [bank_number $b]}}}} $srams]
set pairs [expr {([llength $srams] + 1) / 2}]
set channel_width [expr {($core_width - [llength $srams] * $sram_width) / $pairs}]
set pair_width [expr {2 * $sram_width + $channel_width}]

# y on a multiple of 2.16 um puts the pins on M4 tracks and the macro on a row.
# An R0 macro is shifted by half an M5 pitch, so that its pins lie between M5
# tracks as those of the MY macros do. With the pins under a track the router
# drops a via onto each pin of the column, and their M5 wires short along the
# macro's edge. The MY macro behind it abuts it exactly, since a sliver
# between the two breaks the spacing rules on the layers they block.
set row_y [expr {round(($die_height - $sram_height) / 2 / 2.16) * 2.16}]
set sram_step 0.048
proc pair_edge {pair} {
  global die_margin_x pair_width sram_step
  return [expr {$die_margin_x + round($pair * $pair_width / $sram_step) * $sram_step}]
}
set previous_x ""
foreach inst $srams {
  set bank [bank_number $inst]
  set pair [expr {$bank / 2}]
  if {$bank % 2 == 0} {
    set x [expr {$previous_x eq "" ? [pair_edge $pair] : $previous_x + $sram_width}]
    set orientation MY
  } else {
    set x [expr {floor(([pair_edge [expr {$pair + 1}]] - $sram_width - $sram_r0_shift) / $sram_step + 1e-6) \
      * $sram_step + $sram_r0_shift}]
    set orientation R0
  }
  set previous_x $x
  place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
puts [format "sram row: %d macros at y %.3f, channels %.3f um" [llength $srams] $row_y $channel_width]

# keep-outs and taps
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $sram_halo_x \
  -halo_width_y $sram_halo_y

# reserved M6 bands, across the whole die
set m6 [[ord::get_db_tech] findLayer M6]
for {set period 0} {$period < $periods} {incr period} {
  set y0 [expr {round(($period * $band_pitch + $band_offset) * $dbu)}]
  set y1 [expr {$y0 + round($band_height * $dbu)}]
  odb::dbObstruction_create $block $m6 0 $y0 [expr {round($die_width * $dbu)}] $y1
}

# pins
# Descriptors and decisions face the port datapath on the north edge. The
# rest faces the spine on the south edge, with the test pins at its east
# corner and the clock near the middle for a balanced tree. The pins stand
# where release 1.1 placed them, which the top's spine, columns and ports are
# built around: a pin placement made from release 2.0's cells put the
# descriptors at the other end of the north edge and raised the top's global
# routing from 352,000 to 391,000 um, which overflowed (run t23). On the
# wider outline only the test pins and clk move east, to the corner and the
# middle again.
source flow/$design/pin_placement.tcl

report_design_area
save_stage 2_floorplan
