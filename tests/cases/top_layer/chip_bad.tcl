# Chip with a TopMetal1 segment on the net from bist_done's pad driver, and
# the bist_done port pin moved 35 um inward, half off its bond pad
set tech [[ord::get_db] getTech]
set um [$block getDbUnitsPerMicron]

# segment above the pad's core side
set encoder [odb::dbWireEncoder]
$encoder append [[$block findNet bist_done_core] getWire]
$encoder newPath [$tech findLayer TopMetal1] ROUTED
$encoder addPoint [expr { 1946 * $um }] [expr { 330 * $um }]
$encoder addPoint [expr { 1946 * $um }] [expr { 400 * $um }]
$encoder end

# port pin shifted toward the pad
set port [$block findBTerm bist_done]
set old_pin [lindex [$port getBPins] 0]
set box [lindex [$old_pin getBoxes] 0]
set corners [list [$box xMin] [expr { [$box yMin] + 35 * $um }] [$box xMax] [expr { [$box yMax] + 35 * $um }]]
odb::dbBPin_destroy $old_pin
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin [$tech findLayer TopMetal2] {*}$corners
$pin setPlacementStatus FIRM
