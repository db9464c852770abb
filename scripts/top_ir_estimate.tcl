# ============================================================================
# top_ir_estimate.tcl : top grid static drop at estimated virus power
# ============================================================================

# Power estimate of the plan (mW) and the top's share of the drop limit
set virus_total_mw   90.0
set regfile_mw       2.5
set ram_mw           6.0
set supply_volts     0.7
set limit_pct        2.1

# Banks in each partition follow the consumer count of the package. The
# total stays at the plan's figure, so fewer banks leave more for the logic.
set stream [open $::env(ESCH_PKG) r]
set package [read $stream]
close $stream
if {![regexp {CONSUMERS\s*=\s*(\d+)} $package -> consumers]} {
  error "top_ir_estimate: no CONSUMERS in $::env(ESCH_PKG)"
}
set part_banks [expr {$consumers / 64}]

set odb_file   $::env(ESCH_IR_ODB)
set out_dir    $::env(ESCH_IR_DIR)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Design, Liberty units and layer resistance
# ----------------------------------------------------------------------------

# Standard-cell Liberty gives the session its units. The macros' Liberty is
# not read: with it, PSM takes their power from STA in place of the values
# set below.
read_db $odb_file
foreach lib $::env(ESCH_IR_LIBS) {
  read_liberty $lib
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# M8 and M9 carry no resistance in the kit's LEF; sign-off takes 0.01 kohm/um.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Current carriers
# ----------------------------------------------------------------------------

# Only blocks and tap cells are placed before placement. The tap cells stand
# at a fixed pitch in every row, so they carry the standard cells' share as a
# uniform load. Every other cell is removed from this session.
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[string match TAPCELL* [$master getName]] && [$inst isPlaced]} {
    lappend taps $inst
  } else {
    odb::dbInst_destroy $inst
  }
}
if {![llength $taps]} {
  error "top_ir_estimate: no placed tap cells in $odb_file"
}

proc area_um2 {box dbu} {
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}

set die       [$block getDieArea]
set die_um2   [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set part_um2  0.0
set macro_um2 0.0
set sram_mw   0.0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    esch_part         { set part_um2  [expr {$part_um2 + [area_um2 [$inst getBBox] $dbu]}]
                        set sram_mw   [expr {$sram_mw + $part_banks * $regfile_mw}] }
    fakeregfile_64x64 { set macro_um2 [expr {$macro_um2 + [area_um2 [$inst getBBox] $dbu]}]
                        set sram_mw   [expr {$sram_mw + $regfile_mw}] }
    fakeram_256x128   { set macro_um2 [expr {$macro_um2 + [area_um2 [$inst getBBox] $dbu]}]
                        set sram_mw   [expr {$sram_mw + $ram_mw}] }
  }
}

# The logic's power is spread over the partitions and the top's cell area.
set cell_um2   [expr {$die_um2 - $part_um2 - $macro_um2}]
set density    [expr {($virus_total_mw - $sram_mw) / ($die_um2 - $macro_um2)}]
set tap_mw     [expr {$density * $cell_um2 / [llength $taps]}]

set assigned_mw 0.0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    esch_part         { set mw [expr {$density * [area_um2 [$inst getBBox] $dbu] + $part_banks * $regfile_mw}] }
    fakeregfile_64x64 { set mw $regfile_mw }
    fakeram_256x128   { set mw $ram_mw }
    default           { set mw $tap_mw }
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw * 1e-3}]
  set assigned_mw [expr {$assigned_mw + $mw}]
}

puts [format "top_ir_estimate: %.1f mW assigned (%.1f mW in SRAMs with %d banks a partition, %.3f mW per 1000 um2 of logic, %d tap cells)" \
  $assigned_mw $sram_mw $part_banks [expr {$density * 1000}] [llength $taps]]

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

source $::env(ESCH_TOP_DIR)/bumps.tcl
set points [esch_bump_points $block]

# PSM voltage sources, and the same points as sign-off's power sources
set sources [open $out_dir/sources.toml w]
puts $sources "# Feed points of every bump on M9, written by scripts/top_ir_estimate.tcl"
puts $sources "# from [file tail $odb_file].\n\n\[power\]"
foreach net {VDD VSS} volts [list $supply_volts 0.0] {
  set stream [open $out_dir/$net.vsrc w]
  set entries {}
  foreach point $points {
    lassign $point name x y
    if {$name eq $net} {
      puts $stream "$x,$y,0.2,$volts"
      lappend entries "\[\"M9\", $x, $y\]"
    }
  }
  close $stream
  puts $sources "sources.$net = \[\n  [join $entries ",\n  "]\n\]"
}
close $sources

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------

set limit_mv [expr {$supply_volts * $limit_pct * 10}]
set failed 0
foreach net {VDD VSS} volts [list $supply_volts 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $out_dir/$net.vsrc \
    -voltage_file $out_dir/$net.voltage.csv -error_file $out_dir/$net.errors.rpt

  set worst 0.0
  set stream [open $out_dir/$net.voltage.csv r]
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set value [lindex $fields end]
    if {![string is double -strict $value]} {
      continue
    }
    set worst [expr {max($worst, abs($value - $volts))}]
  }
  close $stream

  set drop_mv [expr {$worst * 1000}]
  set verdict [expr {$drop_mv <= $limit_mv ? "pass" : "FAIL"}]
  puts [format "top_ir_estimate: %s worst static drop %.2f mV, limit %.2f mV: %s" $net $drop_mv $limit_mv $verdict]
  if {$drop_mv > $limit_mv} {
    set failed 1
  }
}

if {$failed} {
  puts "top_ir_estimate: FAIL"
  exit 1
}
puts "top_ir_estimate: PASS"
exit 0
