# ============================================================================
# floorplan.tcl : bank columns of the partition, pins facing inward
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_height [ord::dbu_to_microns [$core dy]]
set row_height  0.270
set site_width  0.054

# Width of the channel between the columns, which holds the debit and return
# unit and the bank pin wiring, and the gap between banks of one column.
set channel 14.04
set gap     0.54

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lmap entry [lsort -dictionary -index 0 $banks] {lindex $entry 1}]
if {[llength $banks] < 2} {
  error "floorplan: expected the bank macros, found [llength $banks]"
}

set master [[lindex $banks 0] getMaster]
set bank_width  [ord::dbu_to_microns [$master getWidth]]
set bank_height [ord::dbu_to_microns [$master getHeight]]
set per_column  [expr {([llength $banks] + 1) / 2}]

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------

# The block stands against the west edge, centred in height, so that the
# subtrees fill one connected area up to the spine edge in the east. The
# macro pins sit on the cell's left edge: the west column is mirrored (MY)
# to face east, the east column stays R0 and faces west. With an odd bank
# count the east column holds one bank fewer, centred as well.
set west_x [expr {$core_x0}]
set east_x [expr {$core_x0 + round(($bank_width + $channel) / $site_width) * $site_width}]

set index 0
foreach bank $banks {
  set column [expr {$index / $per_column}]
  set slot   [expr {$index % $per_column}]
  set count  [expr {$column == 0 ? $per_column : [llength $banks] - $per_column}]
  set column_height [expr {$count * $bank_height + ($count - 1) * $gap}]
  set rows_below [expr {round(($core_height - $column_height) / 2 / $row_height)}]
  set y [expr {$core_y0 + $rows_below * $row_height + $slot * ($bank_height + $gap)}]
  if {$column == 0} {
    place_macro -macro_name [$bank getName] -location [list $west_x $y] -orientation MY
  } else {
    place_macro -macro_name [$bank getName] -location [list $east_x $y] -orientation R0
  }
  $bank setPlacementStatus FIRM
  incr index
}

foreach bank $banks {
  set box [$bank getBBox]
  puts [format "floorplan: %-40s %-3s %8.3f %8.3f %8.3f %8.3f" [$bank getName] [$bank getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
