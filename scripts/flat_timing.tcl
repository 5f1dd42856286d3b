set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)
set path_count 5

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# the partition's netlist first, so that the top's instances link to it
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier tatting_fce

if {$::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $::env(MODE_SDC)

# The SRAM has a typical view only, so it takes twice the derate, as in the
# partition's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# registers of the partitions and of the top
set partition_registers {}
set top_registers {}
set partitions {}
foreach register [all_registers -cells] {
  if {[regexp {^(u_partition[0-7])/} [get_full_name $register] -> partition]} {
    lappend partition_registers $register
    if {$partition ni $partitions} {
      lappend partitions $partition
    }
  } else {
    lappend top_registers $register
  }
}
if {[llength $partition_registers] == 0 || [llength $top_registers] == 0} {
  puts "flat timing: [llength $partition_registers] partition and [llength $top_registers] top registers found"
  puts "FAIL"
  exit 1
}

# parasitics of each level, the partition's once for every copy
set parasitics "estimated from placement, since both levels have no extracted parasitics yet"
if {$::env(TOP_SPEF) ne "" && [file exists $::env(TOP_SPEF)]} {
  if {![file exists $::env(PART_SPEF)]} {
    puts "flat timing: $::env(PART_SPEF) is missing"
    puts "FAIL"
    exit 1
  }
  read_spef $::env(TOP_SPEF)
  foreach partition $partitions {
    read_spef -path $partition $::env(PART_SPEF)
  }
  set parasitics "extracted, $::env(TOP_SPEF) and $::env(PART_SPEF) in every partition"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

proc level_of {pin} {
  if {[regexp {^(u_partition[0-7])/} [get_full_name $pin] -> partition]} {
    return $partition
  }
  return top
}

# worst paths of each kind across the boundary, setup and hold
set kinds {
  {ports "top ports into partitions" from_ports}
  {registers "top registers into partitions" from_registers}
  {registers "partitions into top registers" to_registers}
  {ports "partitions out to top ports" to_ports}
}
set channel [open $report w]
puts $channel "mode $mode, corner $corner, parasitics $parasitics"
puts $channel "[llength $partition_registers] partition registers, [llength $top_registers] top registers"
puts $channel "latency is the clock arrival at the launching and the capturing register, in ps"
set worst [dict create max {} min {}]
set skew 0.0
foreach delay {max min} {
  foreach kind $kinds {
    lassign $kind ends title name
    switch $name {
      from_ports {set from [all_inputs]; set to $partition_registers}
      from_registers {set from $top_registers; set to $partition_registers}
      to_registers {set from $partition_registers; set to $top_registers}
      to_ports {set from $partition_registers; set to [all_outputs]}
    }
    set found [find_timing_paths -from $from -to $to -path_delay $delay \
      -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
    puts $channel ""
    puts $channel "[expr {$delay eq "max" ? "setup" : "hold"}], $title, [llength $found] worst endpoints"
    puts $channel [format "%9s %9s %9s %9s  %s" slack launch capture difference "start -> end"]
    foreach end $found {
      set slack [get_property $end slack]
      set capture [sta::time_sta_ui [$end target_clk_delay]]
      set launch 0.0
      set clock_pin {}
      if {$name ne "from_ports"} {
        set clock_pin [get_pins -of_objects [get_cells -of_objects [get_property $end startpoint]] -filter "is_clock"]
      }
      if {[llength $clock_pin] == 1} {
        set launch [get_property $clock_pin [expr {$delay eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
      }
      set start [get_property $end startpoint]
      set finish [get_property $end endpoint]
      puts $channel [format "%9.1f %9.1f %9.1f %9.1f  %s (%s) -> %s (%s)" $slack $launch $capture \
        [expr {$capture - $launch}] [get_full_name $start] [level_of $start] \
        [get_full_name $finish] [level_of $finish]]
      if {$ends eq "registers" && abs($capture - $launch) > $skew} {
        set skew [expr {abs($capture - $launch)}]
      }
      if {[dict get $worst $delay] eq "" || $slack < [dict get $worst $delay]} {
        dict set worst $delay $slack
      }
    }
  }
}
close $channel

set setup [dict get $worst max]
set hold [dict get $worst min]
if {$setup eq "" || $hold eq ""} {
  puts "flat timing: $mode $corner found no boundary path"
  puts "FAIL"
  exit 1
}
puts [format "FIGURE flat_boundary_setup_ps %s %s %.1f" $mode $corner $setup]
puts [format "FIGURE flat_boundary_hold_ps %s %s %.1f" $mode $corner $hold]
puts [format "FIGURE flat_boundary_latency_difference_ps %s %s %.1f" $mode $corner $skew]

# setup is judged at the slow corner, hold at both
if {($corner eq "slow" && $setup < 0) || $hold < 0} {
  puts "FAIL"
  exit 1
}
puts "PASS"
