# Two-opt on the greedy order: a stretch of at most the window is reversed
# wherever that shortens the chain, and the ends stay where they are. A flop
# may carry its clock net as a fourth field. A hop between two clock gates'
# registers costs the penalty on top of its length, because their trees
# share little of the clock path and the derates then ask for a hold buffer
# on the scan input.
proc improve_order {order window passes {penalty 0}} {
  set count [llength $order]
  set xs [lmap flop $order {lindex $flop 1}]
  set ys [lmap flop $order {lindex $flop 2}]
  set ds [lmap flop $order {lindex $flop 3}]
  set index {}
  for {set k 0} {$k < $count} {incr k} {
    lappend index $k
  }
  for {set pass 0} {$pass < $passes} {incr pass} {
    set improved 0
    for {set i 1} {$i < $count - 2} {incr i} {
      set a [lindex $index [expr {$i - 1}]]
      set ax [lindex $xs $a]
      set ay [lindex $ys $a]
      set last [expr {min($count - 2, $i + $window - 1)}]
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        set b [lindex $index $i]
        set c [lindex $index $j]
        set e [lindex $index [expr {$j + 1}]]
        set bx [lindex $xs $b]
        set by [lindex $ys $b]
        set cx [lindex $xs $c]
        set cy [lindex $ys $c]
        set ex [lindex $xs $e]
        set ey [lindex $ys $e]
        set ad [lindex $ds $a]
        set bd [lindex $ds $b]
        set cd [lindex $ds $c]
        set ed [lindex $ds $e]
        set before [expr {abs($ax - $bx) + abs($ay - $by) + abs($cx - $ex) + abs($cy - $ey) + \
          $penalty * (($ad ne $bd) + ($cd ne $ed))}]
        set after [expr {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $ex) + abs($by - $ey) + \
          $penalty * (($ad ne $cd) + ($bd ne $ed))}]
        if {$after < $before} {
          set index [lreplace $index $i $j {*}[lreverse [lrange $index $i $j]]]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return [lmap k $index {lindex $order $k}]
}

# Points of a flop's pins for the order that flow/common/scan_order.py
# finishes: where a flop's output already runs to functional loads, the next
# scan input only needs a branch to the nearest of them.
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc attach_points {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    return [list [pin_point $output]]
  }
  set points {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "SI"} {
      lappend points [pin_point $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}
