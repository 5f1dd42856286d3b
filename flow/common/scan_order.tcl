# Two-opt on the greedy order: a stretch of at most the window is reversed
# wherever that shortens the chain, and the ends stay where they are.
proc improve_order {order window passes} {
  set count [llength $order]
  set xs [lmap flop $order {lindex $flop 1}]
  set ys [lmap flop $order {lindex $flop 2}]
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
        set before [expr {abs($ax - $bx) + abs($ay - $by) + abs($cx - $ex) + abs($cy - $ey)}]
        set after [expr {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $ex) + abs($by - $ey)}]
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

# Where a flop's output already runs to functional loads, the next scan input
# only needs a branch to the nearest of them. This pass reverses stretches as
# two-opt does, but prices each hop from the flop's output pin and loads to
# the next flop's SI, so a hop is no longer the same both ways.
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

proc hop_cost {from to} {
  upvar 1 sources sources sinks sinks
  lassign [lindex $sinks $to] x y
  set best inf
  foreach point [lindex $sources $from] {
    set length [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$length < $best} {
      set best $length
    }
  }
  return $best
}

proc improve_attachment {order window passes} {
  set count [llength $order]
  set sources [lmap flop $order {attach_points [lindex $flop 0]}]
  set sinks [lmap flop $order {pin_point [[lindex $flop 0] findITerm SI]}]
  set index {}
  for {set k 0} {$k < $count} {incr k} {
    lappend index $k
  }
  for {set pass 0} {$pass < $passes} {incr pass} {
    set improved 0
    set refresh 1
    for {set i 1} {$i < $count - 2} {incr i} {
      if {$refresh} {
        set forward {0}
        set backward {0}
        set total_forward 0
        set total_backward 0
        for {set k 0} {$k < $count - 1} {incr k} {
          set here [lindex $index $k]
          set next [lindex $index [expr {$k + 1}]]
          set total_forward [expr {$total_forward + [hop_cost $here $next]}]
          set total_backward [expr {$total_backward + [hop_cost $next $here]}]
          lappend forward $total_forward
          lappend backward $total_backward
        }
        set refresh 0
      }
      set a [lindex $index [expr {$i - 1}]]
      set b [lindex $index $i]
      set last [expr {min($count - 2, $i + $window - 1)}]
      set best_gain 0
      set best_j 0
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        set c [lindex $index $j]
        set e [lindex $index [expr {$j + 1}]]
        set before [expr {[hop_cost $a $b] + [lindex $forward $j] - [lindex $forward $i] + [hop_cost $c $e]}]
        set after [expr {[hop_cost $a $c] + [lindex $backward $j] - [lindex $backward $i] + [hop_cost $b $e]}]
        if {$before - $after > $best_gain} {
          set best_gain [expr {$before - $after}]
          set best_j $j
        }
      }
      if {$best_gain > 0} {
        set index [lreplace $index $i $best_j {*}[lreverse [lrange $index $i $best_j]]]
        set improved 1
        set refresh 1
      }
    }
    if {!$improved} {
      break
    }
  }
  return [lmap k $index {lindex $order $k}]
}
