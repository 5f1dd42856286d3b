# static drop of the top's grid on its floorplan, with each partition at a
# given power and the bumps fed over their landings
foreach variable {TECH_LEF CELL_LEFS MACRO_LEFS PLAN_DEF PLAN_SOURCES PARTITION_MW PLAN_OUT} {
  set $variable $::env($variable)
}
read_lef $TECH_LEF
foreach lef [concat $CELL_LEFS $MACRO_LEFS] {
  read_lef $lef
}
read_def $PLAN_DEF
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# sheet (ohm a square) and via (ohm a cut) resistances that the sign-off analysis applies
set ohms {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3
}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$PARTITION_MW / 1000.0}]
    incr partitions
  }
}

# feed points, read from the grid script's list
set channel [open $PLAN_SOURCES]
set text [read $channel]
close $channel
set m9 [$tech findLayer M9]
set output [open $PLAN_OUT w]
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  set port [odb::dbBTerm_create $supply ${net}_bumps]
  set pin [odb::dbBPin_create $port]
  set count 0
  set section [lindex [regexp -all -inline "power\\.sources\\.$net = \\\[\[^=\]*" $text] 0]
  foreach {match x y} [regexp -all -inline {"M9", ([0-9.]+), ([0-9.]+)} $section] {
    set half [expr {round(0.5 * $dbu)}]
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    odb::dbBox_create $pin $m9 [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
    incr count
  }
  $pin setPlacementStatus FIRM
  analyze_power_grid -net $net -voltage_file $PLAN_OUT.$net.voltage.csv
  puts $output "$net: $count feed points, $partitions partitions at $PARTITION_MW mW"
}
close $output
