# ============================================================================
# floorplan_latch_renamed.tcl : a lockup latch of the partition renamed
# ============================================================================

# The scan checks of the floorplan check accept a latch only under the
# lockup prefix that the flow gives it; the same DLL cell under another
# name is a latch that no chain rule covers, so the check must fail.

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

set latch ""
foreach inst [$block getInsts] {
  if {[string match lockup_* [$inst getName]]} {
    set latch $inst
    break
  }
}
if {$latch eq ""} {
  error "floorplan_latch_renamed: no lockup latch in $::env(CASE_INPUT)"
}
set old [$latch getName]
$latch rename stray_latch
odb::dbStringProperty_create $block generator "tests/cases/floorplan_latch_renamed.tcl"
write_db $::env(CASE_OUTPUT)
puts "floorplan_latch_renamed: $old renamed stray_latch"
