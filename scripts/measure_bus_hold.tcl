# ============================================================================
# measure_bus_hold.tcl : hold need of the top's packet bus inputs at FF
# ============================================================================

# For each bus_in bit and edge, the data delay that its fastest path from
# the port to a register must have for hold to be met with no slack: the
# path's delay less its hold slack, so independent of the hold buffers that
# the flow put on it. Read at FF in func mode on the extracted layout, with
# the partition's fast view.
#
# Inputs (environment): BUS_ODB, BUS_SPEF, BUS_SDC, BUS_LIBS.
# Prints 'bus_hold: ...' lines and exits non-zero when it cannot measure.

proc fail {message} {
  puts "bus_hold: FAIL ($message)"
  exit 1
}

foreach name {BUS_ODB BUS_SPEF BUS_SDC BUS_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {BUS_ODB BUS_SPEF BUS_SDC} {
  if {![file exists $::env($name)]} {
    fail "$name $::env($name) does not exist"
  }
}
foreach file $::env(BUS_LIBS) {
  if {![file exists $file]} {
    fail "no Liberty $file"
  }
  read_liberty $file
}
read_db $::env(BUS_ODB)
set ports [get_ports -quiet bus_in*]
if {![llength $ports]} {
  fail "no bus_in port in $::env(BUS_ODB)"
}
read_spef $::env(BUS_SPEF)

set ::env(SIGNOFF_CORNER) FF
set ::env(SIGNOFF_ROLE)   fast
set ::env(SIGNOFF_MODE)   func
set ::clock_tree_built 1
read_sdc $::env(BUS_SDC)
set_propagated_clock [all_clocks]

set needs {}
set missing 0
foreach port $ports {
  foreach edge {rise fall} {
    set ends [find_timing_paths -path_delay min -${edge}_from $port \
                -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      incr missing
      continue
    }
    set end [lindex $ends 0]
    set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
    lappend needs [sta::time_sta_ui [expr {$data - [$end slack]}]]
  }
}
if {$missing} {
  fail "$missing port edges of [llength $ports] bus_in bits have no timed path to a register"
}
set needs  [lsort -real $needs]
set count  [llength $needs]
set mean   [expr {[tcl::mathop::+ {*}$needs] / $count}]
puts [format "bus_hold: %d bus_in bits, %d edges: hold need at FF min %.1f, median %.1f, mean %.1f, max %.1f ps" \
  [llength $ports] $count [lindex $needs 0] [lindex $needs [expr {$count / 2}]] $mean [lindex $needs end]]

# The repair's hold buffers (hold*) on the bus inputs: every buffer reached
# from a bus_in port through buffers alone, against all hold buffers.
set block [ord::get_db_block]
set seen [dict create]
set on_bus 0
foreach port $ports {
  set nets [list [[$block findBTerm [get_full_name $port]] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [dict exists $seen [$inst getName]]
          || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[string match hold* [$inst getName]]} {
        incr on_bus
      }
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
set all 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr all
  }
}
puts "bus_hold: $on_bus of the $all hold buffers lie on the bus_in paths"
