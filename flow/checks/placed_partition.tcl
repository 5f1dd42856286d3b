source flow/common/setup.tcl
source flow/$design/settings.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "4_place"}]
read_stage $stage

# Warnings while the constraints are read are kept, to find those that match
# nothing.
proc read_captured {file} {
  sta::redirect_string_begin
  read_sdc $file
  return [sta::redirect_string_end]
}
set sdc_messages [dict create $::env(SDC_FILE) [read_captured $::env(SDC_FILE)]]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# cells
set srams {}
set cell_area 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# utilization
set sram_area 0.0
foreach inst $srams {
  set box [$inst getBBox]
  set sram_area [expr {$sram_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed_utilization [expr {$cell_area / ($core_area - $sram_area)}]
# The outline is sized for the target after routing, so placement sits
# between that target shrunk by the measured growth and the target itself.
set lowest [expr {$utilization / $routed_growth - 0.01}]
set limit [expr {$utilization + 0.01}]
set message [format "utilization %.1f%% of the core outside the SRAMs (%.0f um2 of cells), target %.0f%% after routing" \
  [expr {100 * $placed_utilization}] $cell_area [expr {100 * $utilization}]]
if {$placed_utilization < $lowest || $placed_utilization > $limit} {
  fail "$message, allowed [format %.1f [expr {100 * $lowest}]] to [expr {round(100 * $limit)}]% at placement"
} else {
  pass $message
}
set slvt_share [expr {double($slvt_cells) / $cells}]
set message [format "SLVT %d of %d cells (%.1f%%)" $slvt_cells $cells [expr {100 * $slvt_share}]]
if {$slvt_share > 0.32} {
  fail "$message, limit 32%"
} else {
  pass $message
}

# SRAM row
proc bank_number {inst} {
  regexp {(\d+)} [$inst getName] -> number
  return $number
}
set row_y {}
set pin_half_width [expr {round(0.012 * $dbu)}]
set m5_track_origin [expr {round(0.012 * $dbu)}]
set m5_track_pitch [expr {round(0.048 * $dbu)}]
foreach inst $srams {
  set bank [bank_number $inst]
  set box [$inst getBBox]
  set name [$inst getName]
  set orientation [$inst getOrient]
  set expected [expr {$bank % 2 == 0 ? "MY" : "R0"}]
  if {$orientation ne $expected} {
    fail "$name is $orientation, its pins must face the channel ($expected)"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  # pins on M4 tracks, and none under an M5 track (the kit's M5 tracks start
  # at 0.012 um with a pitch of 0.048 um, and the pins are 0.024 um wide)
  set pin_x [expr {$orientation eq "R0" ? [$box xMin] + $pin_half_width : [$box xMax] - $pin_half_width}]
  if {[$box yMin] % round(2.16 * $dbu) != 0 || ($pin_x - $m5_track_origin) % $m5_track_pitch == 0} {
    fail "$name at ([um [$box xMin]], [um [$box yMin]]) is off the macro grid"
  }
  lappend row_y [$box yMin]
  foreach other $srams {
    if {$other ne $inst} {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "$name overlaps [$other getName]"
      }
    }
  }
}
if {[llength [lsort -unique $row_y]] != 1} {
  fail "the SRAMs do not stand in one row"
} elseif {[llength $srams] > 0} {
  set sram_box [[lindex $srams 0] getBBox]
  set centre_offset [expr {abs([um [expr {[$sram_box yMin] + [$sram_box yMax]}]] / 2 - [um [$die yMax]] / 2)}]
  if {$centre_offset > 2.16} {
    fail [format "the SRAM row is %.2f um off the middle of the die" $centre_offset]
  } else {
    pass "[llength $srams] SRAMs in one row across the middle, pairs facing"
  }
}
foreach inst $srams {
  set bank [bank_number $inst]
  if {$bank % 2 == 1} {
    foreach neighbour $srams {
      if {[bank_number $neighbour] == $bank + 1 && [[$neighbour getBBox] xMin] != [[$inst getBBox] xMax]} {
        fail "banks $bank and [expr {$bank + 1}] do not stand back to back"
      }
    }
  }
  if {$bank % 2 == 0} {
    foreach partner $srams {
      if {[bank_number $partner] == $bank + 1 && [[$partner getBBox] xMin] <= [[$inst getBBox] xMax]} {
        fail "banks $bank and [expr {$bank + 1}] do not face each other across a channel"
      }
    }
  }
}

# keep-outs
set keepout_faults 0
set halo_x [expr {round($sram_halo_x * $dbu) - 1}]
set halo_y [expr {round($sram_halo_y * $dbu) - 1}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach sram $srams {
    set keep [$sram getBBox]
    if {[$box xMin] < [$keep xMax] + $halo_x && [$keep xMin] - $halo_x < [$box xMax] \
        && [$box yMin] < [$keep yMax] + $halo_y && [$keep yMin] - $halo_y < [$box yMax]} {
      incr keepout_faults
      if {$keepout_faults <= 5} {
        puts "     [$inst getName] lies in the keep-out of [$sram getName]"
      }
    }
  }
}
if {$keepout_faults > 0} {
  fail "$keepout_faults cells in SRAM keep-outs"
} else {
  pass "no cell in the SRAM keep-outs ($sram_halo_x um by $sram_halo_y um)"
}

# pin sides
set pin_faults 0
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  regexp {^([^\[]+)} $name -> base
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side other
  }
  if {[lsearch -exact $outer_ports $base] >= 0} {
    set wanted north
  } else {
    set wanted south
  }
  set fault ""
  if {$side ne $wanted} {
    set fault "on the $side edge, not $wanted"
  } elseif {$layer ne $pin_layers_vertical} {
    set fault "on $layer"
  } elseif {[lsearch -exact $test_ports $base] >= 0 && $x < [$die xMax] - round(($test_corner_length + 1.0) * $dbu)} {
    set fault "not at the east corner"
  } elseif {[lsearch -exact $clock_ports $base] >= 0 && abs($x - $middle) > round($clock_pin_window * $dbu)} {
    set fault "not at the middle of the south edge"
  }
  if {$fault ne ""} {
    incr pin_faults
    puts "     $name $fault"
  }
}
if {$pin_faults > 0} {
  fail "$pin_faults pins off their side"
} else {
  pass "pins: outer interfaces north, spine interfaces south, test pins at the east corner"
}

# routing layers and the reserved M6 bands
set m6 [$tech findLayer M6]
set layer_names {}
foreach level [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer] [$block getMinLayerForClock] [$block getMaxLayerForClock]] {
  lappend layer_names [expr {$level > 0 ? [[$tech findRoutingLayer $level] getName] : "unset"}]
}
set stored "[lindex $layer_names 0]-[lindex $layer_names 1]"
set stored_clock "[lindex $layer_names 2]-[lindex $layer_names 3]"
if {[$block getMaxRoutingLayer] != [$m6 getRoutingLevel] || [$block getMaxLayerForClock] > [$m6 getRoutingLevel]} {
  fail "routing layers $stored, clock $stored_clock: the partition routes up to M6"
} elseif {$stored ne $signal_layers || $stored_clock ne $clock_layers} {
  fail "routing layers $stored, clock $stored_clock differ from the settings ($signal_layers, $clock_layers)"
} else {
  pass "signal layers $stored, clock layers $stored_clock"
}
set periods [expr {round([um [$die dy]] / $band_pitch)}]
if {abs($periods * $band_pitch - [um [$die dy]]) > 0.001} {
  fail "the die height is no whole number of band periods"
}
set bands {}
for {set period 0} {$period < $periods} {incr period} {
  set y0 [expr {round(($period * $band_pitch + $band_offset) * $dbu)}]
  lappend bands [list $y0 [expr {$y0 + round($band_height * $dbu)}]]
}
set covered 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m6} {
    continue
  }
  foreach band $bands {
    if {[$box yMin] == [lindex $band 0] && [$box yMax] == [lindex $band 1] \
        && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
      incr covered
    }
  }
}
if {$covered != [llength $bands]} {
  fail "$covered of [llength $bands] M6 bands are blocked across the die"
} else {
  pass "[llength $bands] reserved M6 bands of $band_height um every $band_pitch um"
}
set band_faults 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6} {
        continue
      }
      foreach band $bands {
        if {[$box yMin] < [lindex $band 1] && [lindex $band 0] < [$box yMax]} {
          incr band_faults
        }
      }
    }
  }
}
if {$band_faults > 0} {
  fail "$band_faults supply shapes on M6 in the reserved bands"
} else {
  pass "no supply shape in the reserved bands"
}

# supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 5} {
        puts "     [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
    fail "$supply has no grid"
    continue
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $pin_layers] ne "M6"} {
    fail "$supply pins on [lsort -unique $pin_layers], not M6 alone"
  }
}
if {$open_supplies > 0} {
  fail "$open_supplies supply pins unconnected"
} else {
  pass "every supply pin connected, supply pins on M6"
}

# scan chains
# Each chain is traced back from scan_out[k] to scan_in[k] through the
# buffers and inverters that repair puts on the flops' outputs.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc scan_source {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0 && [driver_of $net] eq ""} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list open ""]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $inst]
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return [list cell $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
}
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master]} {
    lappend plain_flops [$inst getName]
  }
}
foreach name $plain_flops {
  set allowed 0
  foreach pattern {u_bist.* *sync_meta* *sync_out*} {
    if {[string match $pattern $name]} {
      set allowed 1
    }
  }
  if {!$allowed} {
    fail "$name is no scan flop"
  }
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set lengths {}
set chained 0
set scan_wire 0
set scan_branch 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set source [scan_source [$bterm getNet]]
  set length 0
  while {[lindex $source 0] eq "flop"} {
    set inst [lindex $source 1]
    if {[string match u_bist.* [$inst getName]]} {
      fail "chain $chain passes the BIST register [$inst getName]"
    }
    incr length
    set si_net [[$inst findITerm SI] getNet]
    if {$si_net eq "NULL" || $length > $scan_flops} {
      set source [list open ""]
      break
    }
    set source [scan_source $si_net]
    # The wire that scan adds is the SI pin's branch of its net, taken as the
    # distance to the nearest other pin of that net.
    if {[lindex $source 0] eq "flop"} {
      lassign [centre $inst] x0 y0
      lassign [centre [lindex $source 1]] x1 y1
      set hop_wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      set branch $hop_wire
      foreach iterm [$si_net getITerms] {
        if {[$iterm getInst] ne $inst} {
          lassign [centre [$iterm getInst]] x1 y1
          set branch [expr {min($branch, abs($x1 - $x0) + abs($y1 - $y0))}]
        }
      }
      set scan_wire [expr {$scan_wire + $hop_wire}]
      set scan_branch [expr {$scan_branch + $branch}]
    }
  }
  if {$source ne [list port "scan_in\[$chain\]"]} {
    fail "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\] ([lindex $source 0] after $length flops)"
  }
  lappend lengths $length
  incr chained $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on the chains"
} elseif {$spread > 1} {
  fail "chain lengths $lengths differ by more than one"
} else {
  pass "$scan_chains chains of $lengths flops, [llength $plain_flops] flops kept off"
}

# scan wiring against all wiring, by half perimeters at placement
set all_wire 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set box [$net getTermBBox]
  set all_wire [expr {$all_wire + [$box dx] + [$box dy]}]
}
set scan_share [expr {double($scan_branch) / $all_wire}]
set message [format "scan wiring %.0f um (%.0f um flop to flop) of %.0f um at placement (%.1f%%)" \
  [um $scan_branch] [um $scan_wire] [um $all_wire] [expr {100 * $scan_share}]]
# The limit is on routed wire, so the placed estimate is told and not judged.
puts "note $message, against 4% of routed wire"

# constraints
# A register behind a clock gate whose enable and test enable this mode holds
# low gets no clock edge here, and its inputs no check: the scan bypass
# registers load only in test_mode and are timed in shift and capture. Those
# are counted apart, and anything else that check_setup lists fails.
proc behind_held_gate {pin_name} {
  set inst [[ord::get_db_block] findInst [regsub {/[^/]+$} $pin_name {}]]
  if {$inst eq "NULL"} {
    return 0
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [[$iterm getInst] getName]
      return [expr {[llength [get_property [get_pins $gate/GCLK] clocks]] == 0}]
    }
  }
  return 0
}
# a scan input that only such a register drives
proc driven_from_held_gate {pin_name} {
  set inst [[ord::get_db_block] findInst [regsub {/[^/]+$} $pin_name {}]]
  if {$inst eq "NULL"} {
    return 0
  }
  set iterm [$inst findITerm [regsub {^.*/} $pin_name {}]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      return [behind_held_gate "[[$driver getInst] getName]/CLK"]
    }
  }
  return 0
}
sta::redirect_string_begin
check_setup -verbose
set setup_report [sta::redirect_string_end]
set kind ""
set held [dict create]
set listed [dict create]
foreach line [split $setup_report "\n"] {
  if {[regexp {There are \d+ ([^.]+)} $line -> kind]} {
    dict set listed $kind {}
    dict set held $kind 0
  } elseif {$kind ne "" && [regexp {^\s+(\S+)\s*$} $line -> pin_name]} {
    if {[behind_held_gate $pin_name] || [driven_from_held_gate $pin_name]} {
      dict incr held $kind
    } else {
      dict lappend listed $kind $pin_name
    }
  }
}
set clean 1
dict for {kind pins} $listed {
  if {[dict get $held $kind] > 0} {
    puts "note [dict get $held $kind] $kind behind clock gates that this mode holds off"
  }
  if {[llength $pins] > 0} {
    puts "     [join [lrange $pins 0 9] "\n     "]"
    fail "[llength $pins] $kind"
    set clean 0
  }
}
if {$clean} {
  pass "check_setup lists no unconstrained endpoint and no port without a delay beyond the gated registers"
}

# every mode's constraints, read after the checks above
foreach file $::env(MODE_SDC_FILES) {
  if {![dict exists $sdc_messages $file]} {
    dict set sdc_messages $file [read_captured $file]
  }
}
set unmatched 0
dict for {file messages} $sdc_messages {
  foreach line [split $messages "\n"] {
    if {[regexp {not found|does nothing|is left out} $line]} {
      incr unmatched
      puts "     [file tail $file]: $line"
    }
  }
}
if {$unmatched > 0} {
  fail "$unmatched constraints match nothing"
} else {
  pass "every constraint of [dict size $sdc_messages] files matches an object"
}

if {$failures > 0} {
  puts "placed partition check: $failures failed"
  exit 1
}
puts "placed partition check: passed"
