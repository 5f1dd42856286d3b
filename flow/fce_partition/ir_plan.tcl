# static drop of the partition's grid, fed at its supply pins, with each
# instance at the power of a sign-off run's workload
foreach variable {TECH_LEF CELL_LEFS MACRO_LEFS PLAN_DEF PLAN_POWER PLAN_OUT} {
  set $variable $::env($variable)
}
read_lef $TECH_LEF
foreach lef [concat $CELL_LEFS $MACRO_LEFS] {
  read_lef $lef
}
read_def $PLAN_DEF
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# sheet (ohm a square) and via (ohm a cut) resistances that the sign-off analysis applies
set ohms {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.38 V6 8.2 M7 0.401
}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] [$inst getName]
}
set channel [open $PLAN_POWER]
gets $channel
set found 0
set missing 0
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  if {![dict exists $by_name $name]} {
    incr missing
    continue
  }
  if {$total > 0} {
    set_pdnsim_inst_power -inst [dict get $by_name $name] -power $total
  }
  incr found
}
close $channel

set output [open $PLAN_OUT w]
puts $output "instances with power: $found, not in this layout: $missing"
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $PLAN_OUT.$net.voltage.csv
}
close $output
