source flow/common/setup.tcl

# hand-off views of the final top for chip integration
set view $::env(VIEW)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
read_stage final

# abstract
# Every layer that the top uses is closed over its whole outline, but for the
# reserved M6 bands across the rows, which are left open for the chip's
# capture datapath. The supply pins are the M9 straps of the bump landings.
if {$view eq "lef"} {
  source flow/$design/settings.tcl
  set abstract $view_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $abstract
  set channel [open $abstract]
  set text [read $channel]
  close $channel

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [format %g [expr {[$die xMax] / double($dbu)}]]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend bands [list [$box yMin] [$box yMax]]
    }
  }
  set rects ""
  set y 0
  foreach band [lsort -integer -index 0 $bands] {
    lassign $band low high
    if {$low > $y} {
      append rects [format "     RECT  0 %g %s %g ;\n" [expr {$y / double($dbu)}] $width [expr {$low / double($dbu)}]]
    }
    set y [expr {max($y, $high)}]
  }
  append rects [format "     RECT  0 %g %s %g ;\n" [expr {$y / double($dbu)}] $width [expr {[$die yMax] / double($dbu)}]]
  if {![regsub {(    LAYER M6 ;\n)     RECT [^\n]*\n} $text "\\1$rects" text]} {
    error "no M6 obstruction in $abstract"
  }

  # landings: the feed points of a bump lie within a landing of its first one
  set channel [open $build_dir/reports/bump_sources.toml]
  set sources [read $channel]
  close $channel
  set half [expr {$landing_size / 2}]
  foreach {net use} {VDD POWER VSS GROUND} {
    set section [lindex [regexp -all -inline "power\\.sources\\.$net = \\\[\[^=\]*" $sources] 0]
    set clusters {}
    foreach {match x y} [regexp -all -inline {"M9", ([0-9.]+), ([0-9.]+)} $section] {
      set found -1
      for {set k 0} {$k < [llength $clusters]} {incr k} {
        lassign [lindex $clusters $k] cx cy
        if {abs($x - $cx) < $landing_size && abs($y - $cy) < $landing_size} {
          set found $k
          break
        }
      }
      if {$found < 0} {
        lappend clusters [list $x $y {}]
        set found end
      }
      set cluster [lindex $clusters $found]
      lset clusters $found 2 [concat [lindex $cluster 2] [list $x $y]]
    }
    set port "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M9 ;\n"
    set landings 0
    foreach cluster $clusters {
      set points [lindex $cluster 2]
      set sum_x 0.0
      set sum_y 0.0
      foreach {x y} $points {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set cx [expr {$sum_x / ([llength $points] / 2)}]
      set cy [expr {$sum_y / ([llength $points] / 2)}]
      set x0 [expr {round(($cx - $half) * $dbu)}]
      set x1 [expr {round(($cx + $half) * $dbu)}]
      set y0 [expr {round(($cy - $half) * $dbu)}]
      set y1 [expr {round(($cy + $half) * $dbu)}]
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
            continue
          }
          set bx0 [expr {max([$box xMin], $x0)}]
          set bx1 [expr {min([$box xMax], $x1)}]
          set by0 [expr {max([$box yMin], $y0)}]
          set by1 [expr {min([$box yMax], $y1)}]
          if {$bx1 - $bx0 >= [$box getDX] && $by1 > $by0} {
            append port [format "        RECT  %g %g %g %g ;\n" [expr {$bx0 / double($dbu)}] [expr {$by0 / double($dbu)}] \
              [expr {$bx1 / double($dbu)}] [expr {$by1 / double($dbu)}]]
          }
        }
      }
      incr landings
    }
    append port "    END\n  END $net\n"
    if {![regsub "  PIN $net\n.*?\n  END $net\n" $text $port text]} {
      error "no pin $net in $abstract"
    }
    puts "abstract: $net on $landings landings"
  }
  set channel [open $abstract w]
  puts -nonewline $channel $text
  close $channel
  exit
}

# constraints of a mode, written out whole; the tree is built
if {$view eq "sdc"} {
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
  write_sdc $view_dir/${design}_$::env(MODE).sdc
  exit
}

# timing model, one corner a session, with the partitions' view of that corner
# The clocks alone are constrained, as in the functional mode. A driving cell
# on the clock ports would be counted into every arc, and case analysis on
# scan_en or test_mode would drop the scan and test arcs.
set clock_period 943
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name tck -period 20000 [get_ports tck]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 \
  [get_pins u_clock_reset.u_test_clock_mux.u_mux/Y]
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name ${design}_$view -cell_name $design $view_dir/${design}_$view.lib
