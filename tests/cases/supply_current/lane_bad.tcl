# Lane grid with every VDD strap on TopMetal1 taken out but the westmost, so
# the Metal1 rails carry the lane's current across the block
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if { ![$box isVia] && [[$box getTechLayer] getName] == "TopMetal1" && [$box getWireShapeType] == "STRIPE" } {
      lappend straps [list [$box xMin] $box]
    }
  }
}
foreach item [lrange [lsort -integer -index 0 $straps] 1 end] {
  odb::dbSBox_destroy [lindex $item 1]
}
