# ============================================================================
# pdn.tcl : power grid of esch_top from the rails to the bumps
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Bump array
# ----------------------------------------------------------------------------

# Bumps sit on a 50 um pitch over the whole die, centred, VDD and VSS in a
# checkerboard. The straps on M8 and M9 are built under every bump row and
# column from the same numbers, and the IR check writes the feed points.
source $::env(ESCH_TOP_DIR)/bumps.tcl

set block [ord::get_db_block]
set bumps [esch_bump_array $block]
lassign [dict get $bumps columns] column_first column_count
lassign [dict get $bumps rows]    row_first    row_count

# pdngen offsets count from the core's corner to a strap's centre line
set dbu         [$block getDbUnitsPerMicron]
set core_left   [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]

# outlines in um of the placed instances of one master, west to east
proc esch_macro_boxes {block master} {
  set dbu   [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
  if {![llength $boxes]} {
    error "pdn: no instance of $master"
  }
  return [lsort -real -index 0 $boxes]
}

# ----------------------------------------------------------------------------
# Standard-cell and top grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# spine and channel mesh, cut by the partitions
set mesh_pitch  5.4
set mesh_offset 0.3
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $mesh_pitch -offset 0.513

# M7 over the whole die, also across the partitions' M6 supply pins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8 -pitch $::env(TOP_M7_PITCH) \
  -offset $::env(TOP_M7_OFFSET)

# Three VDD and VSS pairs under every bump row (M8) and column (M9), all
# within the 16 um pad, and three more midway between the bumps. Under a
# bump, the other net's nearest bump is 50 um away along these layers, and
# the midway group carries that current. M8 and M9 carry no signals, so it
# costs no tracks. The northern group also puts a VSS strap on M8 4.5 um
# inside the die's north edge, beside the bus stage.
set strap_width   $::env(TOP_STRAP_WIDTH)
set strap_spacing 1.2
set strap_pitch   [expr {$strap_width + $strap_spacing}]
foreach layer {M8 M9} first [list $row_first $column_first] origin [list $core_bottom $core_left] {
  foreach centre [list $first [expr {$first + $::env(BUMP_PITCH) / 2.0}]] {
    add_pdn_stripe -grid core -layer $layer -width $strap_width -spacing $strap_spacing \
      -nets {VDD VSS VDD VSS VDD VSS} -pitch $::env(BUMP_PITCH) \
      -offset [expr {$centre - $origin - 2.5 * $strap_pitch}]
  }
}

# FIFO gap on M5
# The rows between the FIFO macros are 5.4 um long, and the mesh pair at the
# gap's west edge lies outside them, which leaves each row fed from its east
# end. One more pair, half a mesh pitch from the mesh, feeds them from the
# middle and runs the whole core height like the mesh.
set fifo_boxes [esch_macro_boxes $block fakeram_256x128]
if {[llength $fifo_boxes] != 2} {
  error "pdn: expected 2 instances of fakeram_256x128, found [llength $fifo_boxes]"
}
set gap_left   [lindex [lindex $fifo_boxes 0] 2]
set gap_right  [lindex [lindex $fifo_boxes 1] 0]
set gap_centre [expr {($gap_left + $gap_right) / 2.0 - $core_left}]
set half_steps [expr {round(($gap_centre - $mesh_offset) / $mesh_pitch - 0.5) + 0.5}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $mesh_pitch \
  -number_of_straps 1 -offset [expr {$mesh_offset + $half_steps * $mesh_pitch}]

# Pool macros on M7
# Each pool draws about 7 mW, and the floorplan puts one M7 pair over it. A
# second pair over the pool's east side, its VDD centre 2 um inside the edge,
# shares that current.
set pool_box [lindex [esch_macro_boxes $block fakeregfile_64x64] 0]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8 -pitch $::env(TOP_M7_PITCH) \
  -number_of_straps 1 -offset [expr {[lindex $pool_box 2] - 2.0 - $core_left}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# via spacing on V6 and V8 from the sign-off deck, tighter than pdngen's arrays
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The partitions bring their supply out as M6 straps; the top's M7 straps
# cross them and only the vias are added here.
define_pdn_grid -name partition -macro -cells esch_part -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# FIFO and pool macros have M4 supply pins. Their own M5 and M6 straps join
# the pins to the top's M7, since the core mesh is cut over each macro.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeregfile_64x64} \
  -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
