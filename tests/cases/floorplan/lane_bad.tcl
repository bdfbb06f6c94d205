# Placed lane with the SRAM flipped and off the grid, one of its supply pins
# cut, one cell in its keep-out and one pin moved north
set block [ord::get_db_block]
set die [$block getDieArea]

foreach inst [$block getInsts] {
  if { [string match RM_IHPSG13_1P_* [[$inst getMaster] getName]] } {
    set bottom [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    lassign [$inst getLocation] x y
    $inst setLocation [expr { $x + 1 }] [expr { $y + $bottom - [[$inst getBBox] yMin] }]
    set sram_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] == "GROUND" } {
        $iterm disconnect
        break
      }
    }
  }
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isCore] } {
    $inst setLocation [expr { [$sram_box xMin] + 100000 }] [expr { [$sram_box yMin] - 7560 }]
    break
  }
}

set bpin [lindex [[lindex [$block getBTerms] 0] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 400000 [expr { [$die yMax] - 720 }] 400200 [$die yMax]
