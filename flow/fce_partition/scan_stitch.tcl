# Chains are stitched in placement order. The scan flops are cut into
# vertical strips of equal count, one chain a strip, west to east. Each chain
# runs north through the east half of its strip and back south through the
# west half, so that both of its ends lie near the south edge where the test
# pins are. Within a half the chain takes one horizontal band after the other
# and, inside a band, always the nearest flop not yet taken. The order is
# then shortened, and kept within one clock gate's registers where that
# costs little wire.
source flow/common/scan_order.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($scan_band_height * $dbu)}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFHx* [[$inst getMaster] getName]]} {
    set location [$inst getLocation]
    set clock [[[$inst findITerm CLK] getNet] getName]
    lappend flops [list $inst [lindex $location 0] [lindex $location 1] $clock]
  }
}
set flops [lsort -integer -index 1 $flops]

# order of a set of flops from south to north, starting near x y
proc band_order {flops band x y} {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
  }
  set order {}
  foreach row [lsort -integer [dict keys $rows]] {
    set left [dict get $rows $row]
    while {[llength $left] > 0} {
      set best 0
      set best_distance inf
      set index 0
      foreach flop $left {
        set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set flop [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $flop
      lassign $flop inst x y
    }
  }
  return $order
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

set count [llength $flops]
set lengths {}
set hops 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set west [lrange $strip 0 [expr {$half - 1}]]
  set east [lrange $strip $half end]
  set east_x [lindex [lindex $east 0] 1]
  set going_north [band_order $east $band $east_x 0]
  lassign [lrange [lindex $going_north end] 1 2] x y
  set going_south [band_order [lmap flop $west {lreplace $flop 2 2 [expr {-[lindex $flop 2]}]}] $band $x [expr {-$y}]]
  set going_south [lmap flop $going_south {lreplace $flop 2 2 [expr {-[lindex $flop 2]}]}]
  set order [concat $going_north $going_south]
  set order [improve_order $order $scan_order_window $scan_order_passes [expr {round($scan_gate_penalty * $dbu)}]]

  # scan_in[k] to the first flop, each flop to the next, the last to scan_out[k]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous_net
  }
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net $inst QN]
  }

  # the RTL ties scan_out low, through a tie cell and perhaps a buffer
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous_net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
  lappend lengths [llength $order]
  set previous [lindex $order 0]
  foreach flop [lrange $order 1 end] {
    set hops [expr {$hops + abs([lindex $flop 1] - [lindex $previous 1]) + abs([lindex $flop 2] - [lindex $previous 2])}]
    set previous $flop
  }
}
puts [format "scan chains: lengths %s, %.0f um between flops" $lengths [expr {$hops / double($dbu)}]]
