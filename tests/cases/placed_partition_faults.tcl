# Breaks a copy of the placed partition in the ways that the placed-design
# check must catch, and saves it as stage 4_place_faults.
source flow/common/setup.tcl
read_stage 4_place
set block [ord::get_db_block]

# an SRAM turned away from its channel
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *1* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    break
  }
}

# a test pin moved to the north edge
set bterm [$block findBTerm {scan_in[0]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]
set width [$box getDX]
set height [$box getDY]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [$die xMin] [expr {[$die yMax] - $height}] [expr {[$die xMin] + $width}] [$die yMax]
$bpin setPlacementStatus PLACED

# a cell without ground
foreach inst [$block getInsts] {
  if {[string match INVx* [[$inst getMaster] getName]]} {
    [$inst findITerm VSS] disconnect
    break
  }
}

# a chain cut at one flop
foreach inst [$block getInsts] {
  if {[string match SDFHx* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

# a reserved band opened
odb::dbObstruction_destroy [lindex [$block getObstructions] 0]

save_stage 4_place_faults
