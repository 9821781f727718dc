# An APB address pin moved up the west edge by one M4 track
# expect: FAIL database pin apb_paddr[1] shape moved
set layer [[$db getTech] findLayer M4]
lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count pitch
set bterm [$block findBTerm {apb_paddr[1]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set corners [list [$box xMin] [expr {[$box yMin] + $pitch}] [$box xMax] [expr {[$box yMax] + $pitch}]]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer {*}$corners
$bpin setPlacementStatus PLACED
