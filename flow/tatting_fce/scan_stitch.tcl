source flow/common/scan_order.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {round($scan_bin_width * $dbu)}]
set middle [expr {([[partition_box 4] yMax] + [[partition_box 0] yMin]) / 2}]
set axi_net [[[$block findInst u_clock_reset.u_test_clock_mux.u_mux] findITerm Y] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFHx* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set domain [expr {[[$inst findITerm CLK] getNet] eq $axi_net ? "axi" : "clk"}]
    lappend flops [list $inst $x $y $domain]
  }
}
set flops [lsort -integer -index 1 $flops]

# bins of x in the given direction, each bin upward and downward in turn
proc bin_order {flops bin east_first} {
  set bins [dict create]
  foreach flop $flops {
    dict lappend bins [expr {[lindex $flop 1] / $bin}] $flop
  }
  set keys [lsort -integer [dict keys $bins]]
  if {$east_first} {
    set keys [lreverse $keys]
  }
  set order {}
  set upward 1
  foreach key $keys {
    set column [lsort -integer -index 2 [dict get $bins $key]]
    if {!$upward} {
      set column [lreverse $column]
    }
    set order [concat $order $column]
    set upward [expr {!$upward}]
  }
  return $order
}

proc distance {a b} {
  return [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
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

# a latch on the clock of the flop before it, transparent while that clock is low
set latches 0
proc lockup_after {flop data_net} {
  global block lockup_master latches
  set inst [lindex $flop 0]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] "scan_lockup_$latches"]
  incr latches
  [$latch findITerm CLK] connect [[$inst findITerm CLK] getNet]
  [$latch findITerm D] connect $data_net
  $latch setLocation [lindex $flop 1] [lindex $flop 2]
  $latch setPlacementStatus PLACED
  return [output_net $latch Q]
}

# The order is finished outside the layout tool (flow/common/scan_order.py),
# which prices each hop as the branch from the flop's output net to the next
# scan input and improves it by two-opt and or-opt. It is given each flop's
# scan input and the points of its output net, and returns the new order.
proc order_by_wiring {order} {
  global build_dir
  set path $build_dir/scan_order_input.txt
  set channel [open $path w]
  foreach flop $order {
    set inst [lindex $flop 0]
    set points [concat [list [pin_point [$inst findITerm SI]]] [attach_points $inst]]
    puts $channel [join [lmap point $points {join $point " "}] " "]
  }
  close $channel
  set indices {}
  foreach line [split [exec python3 flow/common/scan_order.py $path 2>@1] "\n"] {
    if {[string is integer -strict $line]} {
      lappend indices $line
    } else {
      puts $line
    }
  }
  if {[llength $indices] != [llength $order] || [lsort -integer -unique $indices] ne [lsort -integer $indices]} {
    error "scan order: [llength $indices] indices back for [llength $order] flops"
  }
  return [lmap k $indices {lindex $order $k}]
}

# Once the cells are legalized, each stretch of a chain between its ports
# and lockup latches is ordered again from the cells' final rows, with its
# first and last flop kept, and its scan inputs are rewired in the new order.
proc reorder_scan_segments {} {
  global scan_segments
  foreach segment $scan_segments {
    if {[llength $segment] < 4} {
      continue
    }
    set order [lmap inst [order_by_wiring [lmap inst $segment {list $inst}]] {lindex $inst 0}]
    if {[lindex $order 0] ne [lindex $segment 0] || [lindex $order end] ne [lindex $segment end]} {
      error "scan order: a stretch's first or last flop moved"
    }
    foreach inst [lrange $order 1 end] {
      [$inst findITerm SI] disconnect
    }
    set previous [lindex $order 0]
    foreach inst [lrange $order 1 end] {
      [$inst findITerm SI] connect [output_net $previous QN]
      set previous $inst
    }
    # output nets that only the scan path had used and that now drive nothing
    foreach inst $segment {
      set net [[$inst findITerm QN] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        [$inst findITerm QN] disconnect
        odb::dbNet_destroy $net
      }
    }
  }
}

# Chains are cut by x into groups of equal count, west to east. Chain k
# enters and leaves at the north mouth of the channel east of column k, so it
# starts at the east end of its group, runs west through the flops north of
# the spine's middle line and comes back east through those south of it.
set count [llength $flops]
set lengths {}
set scan_segments {}
set hops 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set group [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
  set north {}
  set south {}
  set axi {}
  foreach flop $group {
    if {[lindex $flop 3] eq "axi"} {
      lappend axi $flop
    } elseif {[lindex $flop 2] >= $middle} {
      lappend north $flop
    } else {
      lappend south $flop
    }
  }
  set order [improve_order [concat [bin_order $north $bin 1] [bin_order $south $bin 0]] \
    $scan_order_window $scan_order_passes]
  set order [order_by_wiring $order]

  # The AXI slave's flops on axi_clk go in as one piece where the order passes
  # nearest to them, so the chain crosses between the clk and axi_clk trees
  # only twice, each time through a lockup latch.
  if {[llength $axi] > 0} {
    set piece [bin_order $axi $bin 0]
    set best 0
    set best_distance inf
    set index 0
    foreach flop $order {
      set gap [distance $flop [lindex $piece 0]]
      if {$gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    lappend scan_segments [lmap flop [lrange $order 0 $best] {lindex $flop 0}] \
      [lmap flop $piece {lindex $flop 0}] [lmap flop [lrange $order [expr {$best + 1}] end] {lindex $flop 0}]
    set order [concat [lrange $order 0 $best] $piece [lrange $order [expr {$best + 1}] end]]
  } else {
    lappend scan_segments [lmap flop $order {lindex $flop 0}]
  }

  # scan_in to the first flop, each flop to the next, the last to scan_out
  set port_index [expr {$first_top_chain + $chain}]
  set scan_in [$block findBTerm "scan_in\[$port_index\]"]
  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$port_index\]"]
    $scan_in connect $previous_net
  }
  set previous {}
  foreach flop $order {
    if {$previous ne "" && [lindex $previous 3] ne [lindex $flop 3]} {
      set previous_net [lockup_after $previous $previous_net]
    }
    [[lindex $flop 0] findITerm SI] connect $previous_net
    set previous_net [output_net [lindex $flop 0] QN]
    if {$previous ne ""} {
      set hops [expr {$hops + [distance $previous $flop]}]
    }
    set previous $flop
  }

  # the RTL ties the top's scan outputs low
  set scan_out [$block findBTerm "scan_out\[$port_index\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous_net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
  lappend lengths [llength $order]
}
puts [format "scan chains: lengths %s, %d lockup latches, %.0f um between flops" $lengths $latches \
  [expr {$hops / double($dbu)}]]
