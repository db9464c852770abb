# ============================================================================
# clock_power.tcl : power of a level's clock network at TT
# ============================================================================

# POWER_LEVEL names the level, POWER_ODB its database, POWER_SPEF its
# parasitics, POWER_SDC its constraints and POWER_LIBS the typical Liberty.
# The clock network is every cell that drives a clock net (tree buffers and
# clock gates) and those nets' wires. Its power follows the clocks alone, so
# the default switching activity of the data does not change it.

set level  $::env(POWER_LEVEL)
set prefix "clock_power: $level"

proc fail {text} {
  upvar #0 prefix prefix
  puts "$prefix: FAIL ($text)"
  puts "$prefix FAIL"
  exit 1
}

foreach name {POWER_ODB POWER_SPEF POWER_SDC} {
  if {![file exists $::env($name)]} {
    fail "$name $::env($name) does not exist"
  }
}
foreach file $::env(POWER_LIBS) {
  read_liberty $file
}
read_db $::env(POWER_ODB)
read_spef $::env(POWER_SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow scripts trace_clock_tree.tcl]
set trace [esch_clock_trace [ord::get_db_block] [esch_clock_ports clock_power]]
dict for {port counts} [dict get $trace ports] {
  if {[dict get $counts registers] && ![dict get $counts buffers]} {
    fail "no clock tree from $port, whose nets reach [dict get $counts registers] register clock pins"
  }
  puts [format "%s: %s: %d buffers and inverters, %d clock gates" $prefix $port \
    [dict get $counts buffers] [dict get $counts gates]]
}

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------

set groups [dict create]
sta::redirect_string_begin
report_power -digits 6
set report [sta::redirect_string_end]
foreach line [split $report \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)} \
         $line -> group internal switching leakage total]} {
    dict set groups $group [list $internal $switching $leakage $total]
  }
}
foreach group {Clock Total} {
  if {![dict exists $groups $group]} {
    fail "report_power gave no $group line"
  }
}
lassign [dict get $groups Clock] internal switching leakage clock
set total [lindex [dict get $groups Total] 3]
if {$clock <= 0} {
  fail "the clock network draws no power"
}
puts [format "%s: clock network %.3f mW (internal %.3f, switching %.3f, leakage %.4f), %.1f%% of %.3f mW at default activity" \
  $prefix [expr {$clock * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
  [expr {100.0 * $clock / $total}] [expr {$total * 1e3}]]
puts "$prefix PASS"
