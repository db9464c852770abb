# ============================================================================
# measure_summary.tcl : cell count, Vt mix and spine of a level
# ============================================================================

# SUMMARY_LEVEL names the level, SUMMARY_ODB its database, and the figures go
# to SUMMARY_FIGURES. At the top, SUMMARY_PART_FIGURES holds the partition's.

set level       $::env(SUMMARY_LEVEL)
set part_master esch_part
set failed      0

# Targets of the specification
set max_slvt_pct    32.0
set planned_cells   115000
set max_spine_error 0.5
set planned_spine   $::env(SUMMARY_SPINE)

# The accepted range of consumers per partition, 192 to 320 around the
# planned 256, moves the cell count by up to a quarter either way.
set cells_low  0.75
set cells_high 1.25

proc report {item ok text} {
  upvar #0 failed failed level level
  if {$ok} {
    puts "summary: $level: $item: pass ($text)"
  } else {
    puts "summary: $level: $item: FAIL ($text)"
    set failed 1
  }
}

proc finish {} {
  upvar #0 failed failed level level
  if {$failed} {
    puts "summary: $level FAIL"
    exit 1
  }
  puts "summary: $level PASS"
  exit 0
}

if {![file exists $::env(SUMMARY_ODB)]} {
  report database 0 "$::env(SUMMARY_ODB) does not exist"
  finish
}
read_db $::env(SUMMARY_ODB)
set block [ord::get_db_block]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Placed cells and Vt mix
# ----------------------------------------------------------------------------

# Fill, decaps and taps are not counted, nor are blocks. ASAP7 names the Vt
# in the last part of a cell's name (_R, _L, _SL).
set cells 0
set unplaced 0
set vt [dict create R 0 L 0 SL 0 other 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
    continue
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    dict incr vt $flavour
  } else {
    dict incr vt other
  }
}

set slvt_pct [expr {$cells ? 100.0 * [dict get $vt SL] / $cells : 0.0}]
report placed_cells [expr {$cells > 0 && $unplaced == 0}] \
  "$cells placed, $unplaced unplaced"
report slvt_share [expr {$cells > 0 && $slvt_pct <= $max_slvt_pct}] \
  [format "%.1f%% SLVT (%d), LVT %d, RVT %d, other %d, at most %.0f%%" $slvt_pct \
    [dict get $vt SL] [dict get $vt L] [dict get $vt R] [dict get $vt other] $max_slvt_pct]

set figures [dict create level $level database $::env(SUMMARY_ODB) cells $cells slvt [dict get $vt SL]]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The tree's buffers, inverters and clock gates are traced from the clock
# ports, whatever names the tree builder gave them.
source [file join [file dirname [info script]] .. flow scripts trace_clock_tree.tcl]
set clock_ports {clk_core clk_fabric clk_apb}
set trace [esch_clock_trace $block $clock_ports]
if {![dict size [dict get $trace ports]]} {
  report clock_tree 0 "none of the ports [join $clock_ports {, }] is in the database"
}
dict for {port counts} [dict get $trace ports] {
  set buffers   [dict get $counts buffers]
  set registers [dict get $counts registers]
  if {$registers && !$buffers} {
    report clock_tree 0 "no clock tree from $port, whose nets reach $registers register clock pins"
    continue
  }
  report clock_tree 1 [format "%s: %d buffers and inverters, %d clock gates, %d register and %d macro clock pins" \
    $port $buffers [dict get $counts gates] $registers [dict get $counts macros]]
}

# ----------------------------------------------------------------------------
# Placed cells by kind
# ----------------------------------------------------------------------------

# The kind follows the trace above for the clock trees, the instance name
# that each tool gives otherwise (hold repair hold, the port buffers input
# and output, lockup latches lockup_) and then the master. Taps and tie
# cells are listed beside the count above, which leaves taps out.
proc cell_kind {inst} {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set leaf   [lindex [split $name /] end]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    return [expr {[string match TAPCELL* $master] ? "taps" : "fill"}]
  }
  if {[regexp {^TIE(HI|LO)} $master]} {
    return ties
  }
  if {[dict exists $::trace cells $name]} {
    return clock
  }
  if {[regexp {^hold[0-9]} $leaf]} {
    return hold
  }
  if {[regexp {^(DHL|DLL)} $master] || [string match lockup_* $leaf]} {
    return latches
  }
  if {[regexp {^(DFF|SDF)} $master]} {
    return flops
  }
  if {[regexp {^(input|output|port_buffer)[0-9_]} $leaf]} {
    return ports
  }
  if {[regexp {^(BUF|INV|HB)} $master] && ![string match _* $leaf]} {
    return repair
  }
  return logic
}

set kinds [dict create logic 0 flops 0 latches 0 clock 0 hold 0 repair 0 ports 0 ties 0 taps 0 fill 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  dict incr kinds [cell_kind $inst]
}
puts [format "summary: %s: kinds: logic %d, flops %d, latches %d, clock buffers and gates %d, hold buffers %d, repair buffers %d, port buffers %d, tie cells %d, taps %d (fill and decaps %d)" \
  $level {*}[dict values $kinds]]

# ----------------------------------------------------------------------------
# Spine (top)
# ----------------------------------------------------------------------------

set copies 0
if {$level eq "esch_top"} {
  set die [$block getDieArea]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set west_edge [$die xMin]
  set east_edge [$die xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $part_master} {
      continue
    }
    incr copies
    set box [$inst getBBox]
    if {[$box xMin] + [$box xMax] < 2 * $centre_x} {
      set west_edge [expr {max($west_edge, [$box xMax])}]
    } else {
      set east_edge [expr {min($east_edge, [$box xMin])}]
    }
  }
  set spine [um [expr {$east_edge - $west_edge}]]
  report spine [expr {$copies == 4 && abs($spine - $planned_spine) <= $max_spine_error}] \
    [format "%.2f um between the partition columns of %d partitions, planned %.2f" $spine $copies $planned_spine]
}

# ----------------------------------------------------------------------------
# Both levels (top)
# ----------------------------------------------------------------------------

if {$level eq "esch_top"} {
  set part [dict create]
  set part_file [expr {[info exists ::env(SUMMARY_PART_FIGURES)] ? $::env(SUMMARY_PART_FIGURES) : ""}]
  if {$part_file ne "" && [file exists $part_file]} {
    set stream [open $part_file r]
    set part [read $stream]
    close $stream
  }
  if {![dict exists $part cells] || ![dict exists $part slvt] || [dict get $part cells] == 0} {
    report all_levels 0 "no partition figures in '$part_file'"
    finish
  }

  set total [expr {$cells + $copies * [dict get $part cells]}]
  set ratio [expr {double($total) / $planned_cells}]
  report all_levels_cells [expr {$copies > 0 && $ratio >= $cells_low && $ratio <= $cells_high}] \
    [format "%d = %d + %d x %d, %.2f of the planned %d, allowed %.2f to %.2f" \
      $total $cells $copies [dict get $part cells] $ratio $planned_cells $cells_low $cells_high]

  set total_slvt [expr {[dict get $vt SL] + $copies * [dict get $part slvt]}]
  set total_pct [expr {100.0 * $total_slvt / $total}]
  report all_levels_slvt [expr {$total_pct <= $max_slvt_pct}] \
    [format "%.1f%% SLVT over both levels, at most %.0f%%" $total_pct $max_slvt_pct]
}

if {[info exists ::env(SUMMARY_FIGURES)]} {
  file mkdir [file dirname $::env(SUMMARY_FIGURES)]
  set stream [open $::env(SUMMARY_FIGURES) w]
  dict for {key value} $figures {
    puts $stream [list $key $value]
  }
  close $stream
}

finish
