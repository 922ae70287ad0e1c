# Planted faults for scripts/check_floorplan.tcl, one of each kind it must catch

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# A south-row bank turned in place so that its read pins face the die edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "MX"} {
    $inst setPlacementStatus PLACED
    $inst setLocationOrient R0
    break
  }
}

# A pilot pin moved to the east edge
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm pil_valid] getBPins] 0]
set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
foreach box [$bpin getBoxes] {
  odb::dbBox_destroy $box
}
odb::dbBox_create $bpin $layer [expr {[$die xMax] - 50}] 10000 [$die xMax] 10050

# A cell dropped beside a macro, inside its keep-out
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    break
  }
}
foreach cell [$block getInsts] {
  if {[[$cell getMaster] getType] eq "CORE"} {
    $cell setLocation [expr {[$box xMax] + $units / 2}] [$box yMin]
    break
  }
}

# Signals allowed onto the power layers
set signal_layer_max M9

# A broken scan chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
