# ============================================================================
# summary_spine_wide.tcl : top with the east partitions 2 um further east
# ============================================================================

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set shift [expr {2 * [$block getDbUnitsPerMicron]}]

foreach name {u_part2 u_part3} {
  set inst [$block findInst $name]
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift}] $y
  $inst setPlacementStatus $status
}

odb::dbStringProperty_create $block generator "tests/cases/summary_spine_wide.tcl"
write_db $::env(CASE_OUTPUT)
puts "summary_spine_wide: u_part2 and u_part3 moved 2 um east"
