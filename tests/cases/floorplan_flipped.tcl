# A north-row lane buffer turned back to R0, so that its port 1 faces the die edge, and beam_valid[0] moved to the
# east edge. The floorplan check must fail on both.
# expect: has orientation R0, its row needs MX
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8" && [$inst getOrient] eq "MX"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
        break
    }
}
set pin [lindex [[$block findBTerm "beam_valid\[0\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set low [$box yMin]
set high [$box yMax]
set die [$block getDieArea]
$pin setPlacementStatus PLACED
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $low [$die xMax] $high
