# ============================================================================
# floorplan_pin_moved.tcl : top floorplan with ev_valid on the east edge
# ============================================================================

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set die   [$block getDieArea]

# the event valid pin keeps its height but moves to the grant edge
set bpin [lindex [[$block findBTerm ev_valid] getBPins] 0]
set box  [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set y0 [$box yMin]
set y1 [$box yMax]
$bpin setPlacementStatus NONE
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y0 [$die xMax] $y1
$bpin setPlacementStatus FIRM

odb::dbStringProperty_create $block generator "tests/cases/floorplan_pin_moved.tcl"
write_db $::env(CASE_OUTPUT)
puts "floorplan_pin_moved: ev_valid moved to the east edge"
