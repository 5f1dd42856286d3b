set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# partitions by number
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    regexp {(\d+)$} [$inst getName] -> number
    dict set partitions $number $inst
  }
}
set master [[ord::get_db] findMaster $partition_master]
set partition_width [microns [$master getWidth]]
set partition_height [microns [$master getHeight]]

proc partition_box {number} {
  return [[dict get $::partitions $number] getBBox]
}
