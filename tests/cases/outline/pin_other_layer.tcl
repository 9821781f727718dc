# The same APB address pin on M6 instead of M4, in place
# expect: FAIL database pin apb_paddr[1] layer M4 in base, M6 in final
set bterm [$block findBTerm {apb_paddr[1]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [[$db getTech] findLayer M6] {*}$corners
$bpin setPlacementStatus PLACED
