# ============================================================================
# pdn.tcl : partition power grid, M1 to M6, pins on M6
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# The top joins the partition on its M6 straps, which are the supply pins.
# Nothing is drawn above M6.
define_pdn_grid -name core -voltage_domains CORE -pins M6

set pdn_m5_width   0.12
set pdn_m5_spacing 0.072
set pdn_m5_pitch   2.7
set pdn_m5_offset  0.3

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing \
  -pitch $pdn_m5_pitch -offset $pdn_m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513

# Beside a bank's long edges the rows end MACRO_ROWS_HALO_X from the bank.
# A periodic M5 pair may then stand up to 2.7 um from the row ends, so the
# last cells there draw all their current along the rail to one via stack:
# the clock leaf buffers beside the bank pins drew the worst drop of the
# partition there (runs/r11). One more M5 pair stands 0.05 um inside the row
# ends on each side of a bank that faces rows, unless a periodic pair stands
# within 0.7 um of it already.
set pdn_block     [ord::get_db_block]
set pdn_core_x0   [ord::dbu_to_microns [[$pdn_block getCoreArea] xMin]]
set pdn_core_x1   [ord::dbu_to_microns [[$pdn_block getCoreArea] xMax]]
set pdn_pair_step [expr {$pdn_m5_width + $pdn_m5_spacing}]
set pdn_row_halo  $::env(MACRO_ROWS_HALO_X)
set pdn_extra     {}
foreach inst [$pdn_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set left  [ord::dbu_to_microns [[$inst getBBox] xMin]]
  set right [ord::dbu_to_microns [[$inst getBBox] xMax]]
  # centre of the pair's first strap, west and east of the bank
  set half [expr {$pdn_m5_width / 2}]
  foreach centre [list [expr {$left - $pdn_row_halo - 0.05 - $half - $pdn_pair_step}] \
                       [expr {$right + $pdn_row_halo + 0.05 + $half}]] {
    if {$centre - $half < $pdn_core_x0 || $centre + $pdn_pair_step + $half > $pdn_core_x1} continue
    set offset [expr {round(($centre - $pdn_core_x0) / 0.002) * 0.002}]
    set phase  [expr {fmod($offset - $pdn_m5_offset, $pdn_m5_pitch)}]
    if {$phase < 0} { set phase [expr {$phase + $pdn_m5_pitch}] }
    if {$phase < 0.7 || $phase > 2.0 || $offset in $pdn_extra} continue
    lappend pdn_extra $offset
    add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing \
      -pitch $pdn_m5_pitch -offset $offset -number_of_straps 1
  }
}
puts "pdn: M5 pairs beside the banks at core offsets $pdn_extra"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Bank macros
# ----------------------------------------------------------------------------

# The banks draw about 3.6 mA each through their M4 pins. Most of the drop
# to them lies in the M5 run from the nearest M6 pin strap (runs/r09), so
# the M6 pitch is 2.7 um and the M5 straps over a bank are 0.216 um wide.
# Above and below a bank the core M5 straps stop one row from it, so that
# they reach the rails of the first rows there. With the 1 um halo those
# rows drew their current along the rails from beside the bank, and a delay
# buffer above bank 2 had the partition's worst VSS drop (runs/r16).
define_pdn_grid -name banks -voltage_domains CORE -macro \
  -cells fakeregfile_64x64 -orient {R0 MY} -halo {1.0 0.27 1.0 0.27}

add_pdn_stripe -grid banks -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.5

add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# Bank supply pins as M4 wiring
# The banks are streamed as empty cells, so each M4-M5 via above would stand
# alone in the GDS as a 0.216 x 0.096 um piece of M4, a height that rule
# M4.W.3 forbids on pieces shorter than 0.481 um. Each M4 supply pin of a
# bank is therefore drawn again as wiring of its net, and the vias merge
# into the 8.168 um pin. A taller via pad would reach the bank's M4
# obstruction between the pins.
foreach inst [$pdn_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] ni {POWER GROUND} || $net eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {[$layer getName] ne "M4"} continue
      odb::dbSBox_create $swire $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
    }
  }
}
