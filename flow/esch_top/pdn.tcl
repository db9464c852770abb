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

# ----------------------------------------------------------------------------
# Standard-cell and top grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# spine and channel mesh, cut by the partitions
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# M7 over the whole die, also across the partitions' M6 supply pins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8 -pitch $::env(TOP_M7_PITCH) \
  -offset $::env(TOP_M7_OFFSET)

# Three VDD and VSS pairs under every bump row (M8) and column (M9), all
# within the 16 um pad, and one pair midway between the bumps. The midway
# pair halves the distance from any load to a strap of the bump net that is
# 50 um away, which is what held VSS over the SRAMs at the die's centre.
set strap_width   $::env(TOP_STRAP_WIDTH)
set strap_spacing 1.2
set strap_pitch   [expr {$strap_width + $strap_spacing}]
foreach layer {M8 M9} first [list $row_first $column_first] origin [list $core_bottom $core_left] {
  add_pdn_stripe -grid core -layer $layer -width $strap_width -spacing $strap_spacing \
    -nets {VDD VSS VDD VSS VDD VSS} -pitch $::env(BUMP_PITCH) \
    -offset [expr {$first - $origin - 2.5 * $strap_pitch}]
  add_pdn_stripe -grid core -layer $layer -width $strap_width -spacing $strap_spacing \
    -nets {VDD VSS} -pitch $::env(BUMP_PITCH) \
    -offset [expr {$first - $origin + $::env(BUMP_PITCH) / 2.0 - 0.5 * $strap_pitch}]
}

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
