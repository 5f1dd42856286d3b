source flow/common/setup.tcl
source flow/$design/settings.tcl

read_verilog $build_dir/1_synth.v
link_design $design
read_constraints

source flow/$design/scan_swap.tcl

source flow/$design/partitions.tcl

# outline
set die_width [expr {2 * $end_width + 4 * $partition_width + 3 * $channel_width}]
set die_height [expr {2 * $strip_width + 2 * $partition_height + $spine_width}]
puts [format "outline: partition %.3f x %.3f um, die %.3f x %.3f um" \
  $partition_width $partition_height $die_width $die_height]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin_x $die_margin_y [expr {$die_width - $die_margin_x}] [expr {$die_height - $die_margin_y}]] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# partition rows
# Partition p sits in column p mod 4, west to east. The north row (0 to 3) is
# placed R0 with its outer edge on the north strip. The south row (4 to 7) is
# the same layout mirrored about the x axis, so its outer edge faces south
# and its spine edge faces the north row.
set south_y $strip_width
set north_y [expr {$strip_width + $partition_height + $spine_width}]
proc column_x {column} {
  global end_width partition_width channel_width
  return [expr {$end_width + $column * ($partition_width + $channel_width)}]
}
dict for {number inst} $partitions {
  set column [expr {$number % 4}]
  if {$number < 4} {
    set y $north_y
    set orientation R0
  } else {
    set y $south_y
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list [column_x $column] $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# grid and track check
# Partition pins are on the partition's own M5 tracks, so they are on the
# top's tracks only if the partition's x is a multiple of the M5 pitch.
set m5_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_grid [lsort -integer [$m5_tracks getGridX]]
set off_grid 0
dict for {number inst} $partitions {
  set box [$inst getBBox]
  if {[$box xMin] % round($grid_step_x * $dbu) != 0 || ([$box yMin] - round($die_margin_y * $dbu)) % round($row_height * $dbu) != 0} {
    puts "off grid: [$inst getName] at [microns [$box xMin]] [microns [$box yMin]]"
    incr off_grid
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[lsearch -sorted -exact -integer $m5_grid $x] < 0} {
      puts "off track: [$inst getName]/[[$iterm getMTerm] getName] at [microns $x]"
      incr off_grid
    }
  }
}
puts "partitions: [dict size $partitions] placed, $off_grid off the grid or the tracks"

# rows and taps
# Row pieces in the channels are dropped, so the channels carry wires only
# and the column logic stays on the spine. The partitions' abstract blocks
# every layer up to its edge, so the end blocks' rows stop short of it, or
# their M1 and M2 rails would touch the blockage at every row.
tapcell \
  -distance $tap_distance \
  -row_min_width [expr {$channel_width + 1.0}] \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $row_side_gap \
  -halo_width_y $row_height

# reserved M6 bands
# The capture datapath crosses each row from end to end, so the partitions'
# bands run on across the channels and the end blocks. The spine and the
# strips carry no band and keep all their M6 tracks for the top's own wires.
set m6 [[ord::get_db_tech] findLayer M6]
set die_right [expr {round($die_width * $dbu)}]
set bands 0
foreach origin [list $south_y $north_y] {
  set periods [expr {round($partition_height / $band_pitch)}]
  for {set period 0} {$period < $periods} {incr period} {
    set y0 [expr {$origin + $period * $band_pitch + $band_offset}]
    odb::dbObstruction_create $block $m6 0 [expr {round($y0 * $dbu)}] $die_right [expr {round(($y0 + $band_height) * $dbu)}]
    incr bands
  }
}
puts "m6 bands: $bands"

# pins
# Descriptor and decision ports sit on the die edge straight across the strip
# from the partition pin that they feed, on the same M5 track.
lassign [$m5_tracks getGridPatternX 0] track_origin track_count track_step
proc snap_to_track {x} {
  global track_origin track_step
  set step [microns $track_step]
  set origin [microns $track_origin]
  return [expr {$origin + round(($x - $origin) / $step) * $step}]
}
set faced 0
set unfaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(desc|keep)(\d)_} $name -> kind number]} {
    continue
  }
  set partition [dict get $partitions $number]
  set location {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm getInst] eq $partition} {
      set pin_box [$iterm getBBox]
      set location [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    }
  }
  # descP_ready passes the reset gate of the top, so its pin faces the
  # partition pin one cell back
  if {$location eq ""} {
    foreach iterm [[$bterm getNet] getITerms] {
      foreach input [[$iterm getInst] getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        foreach far [[$input getNet] getITerms] {
          if {[$far getInst] eq $partition} {
            set pin_box [$far getBBox]
            set location [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
          }
        }
      }
    }
  }
  if {$location eq ""} {
    incr unfaced
    continue
  }
  set y [expr {$number < 4 ? $die_height : 0}]
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $location $y] -force_to_die_boundary
  incr faced
}
puts "outer pins: $faced faced to their partition pin, $unfaced placed by region"

# clock at the south mouth of the centre channel
set centre_west [microns [[partition_box 5] xMax]]
set centre_east [microns [[partition_box 6] xMin]]
place_pin -pin_name clk -layer $pin_layer_vertical \
  -location [list [snap_to_track [expr {($centre_west + $centre_east) / 2}]] 0] -force_to_die_boundary

source flow/$design/pins.tcl

report_design_area
save_stage 2_floorplan
