# ============================================================================
# measure_clock_tree.tcl : clock arrival and skew of a level
# ============================================================================

# One corner a session. MEASURE_LEVEL names the level, MEASURE_ODB its
# database after the clock tree, MEASURE_SDC its constraints, MEASURE_CORNER
# the corner and MEASURE_LIBS that corner's Liberty files. The figures are
# written to MEASURE_FIGURES. At the top, MEASURE_PART_FIGURES holds the
# partition's own figures for the same corner and MEASURE_PART_LIB its view.

set level   $::env(MEASURE_LEVEL)
set corner  $::env(MEASURE_CORNER)
set failed  0
set prefix  "clock_tree: $level $corner"

# ASAP7 limit on a port register's distance from the mean arrival (ps)
set port_limit 30.0

# The tree builder's leaf clusters stay far below this many sinks, so a net
# with more register clock pins means that no tree was built on it.
set max_leaf_sinks 64

proc fail {text} {
  upvar #0 prefix prefix failed failed
  puts "$prefix: FAIL ($text)"
  set failed 1
}

proc finish {} {
  upvar #0 prefix prefix failed failed
  if {$failed} {
    puts "$prefix FAIL"
    exit 1
  }
  puts "$prefix PASS"
  exit 0
}

foreach name {MEASURE_ODB MEASURE_SDC} {
  if {![file exists $::env($name)]} {
    fail "$name $::env($name) does not exist"
    finish
  }
}

# ----------------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------------

foreach file $::env(MEASURE_LIBS) {
  read_liberty $file
}
read_db $::env(MEASURE_ODB)
set block [ord::get_db_block]

# Wires as the flow estimates them after the tree, clock nets on M5, unless
# the database comes with extracted parasitics.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set spef [expr {[info exists ::env(MEASURE_SPEF)] ? $::env(MEASURE_SPEF) : ""}]
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]

set block_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend block_masters [$master getName]
    }
  }
}

# Arrival of the rising edge at a pin in ps: midway between the early and
# late arrivals that the derates give, then the early and the late one.
proc arrivals {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
    return ""
  }
  return [list [expr {($early + $late) / 2.0}] $early $late]
}

# ----------------------------------------------------------------------------
# Partition figures (top)
# ----------------------------------------------------------------------------

set part_master ""
if {[info exists ::env(MEASURE_PART_FIGURES)] && $::env(MEASURE_PART_FIGURES) ne ""} {
  set part_file $::env(MEASURE_PART_FIGURES)
  set part [dict create]
  if {[file exists $part_file]} {
    set stream [open $part_file r]
    set part [read $stream]
    close $stream
  }
  if {![dict exists $part corner] || [dict get $part corner] ne $corner} {
    fail "no partition figures for $corner in $part_file"
    finish
  }
  set part_master [dict get $part level]
}

# ----------------------------------------------------------------------------
# Register clock pins
# ----------------------------------------------------------------------------

# Clock gates are not sinks of the tree. Macros are reported apart from the
# registers, and partitions below.
set registers [dict create]
set macros    [dict create]
set owner     [dict create]
set leaf_sinks [dict create]
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master] || $master eq $part_master} {
    continue
  }
  set clocks [get_property $pin clocks]
  set times [arrivals $pin]
  set time [lindex $times 0]
  if {![llength $clocks] || $time eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  if {$master in $block_masters} {
    dict lappend macros $clock [list [get_full_name $cell] {*}$times]
    continue
  }
  dict lappend registers $clock [list [get_full_name $cell] {*}$times]
  dict set owner [get_full_name $cell] [list $clock $time]
  dict incr leaf_sinks [get_full_name [get_nets -of_objects $pin]]
}

if {![dict size $registers]} {
  fail "no register is reached by a clock"
  finish
}

# count, min, mean and max of the midway arrivals, earliest early, latest late
proc statistics {entries} {
  set times [lmap entry $entries {lindex $entry 1}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set early [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 2}]]
  set late [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 3}]]
  return [list [llength $times] $low $mean $high $early $late]
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

set widest 0
set widest_net ""
dict for {net count} $leaf_sinks {
  if {$count > $widest} {
    set widest $count
    set widest_net $net
  }
}
if {$widest > $max_leaf_sinks} {
  fail "no clock tree: $widest_net drives $widest register clock pins, a leaf at most $max_leaf_sinks"
}

# ----------------------------------------------------------------------------
# Arrival and skew by clock
# ----------------------------------------------------------------------------

set figures [dict create level $level corner $corner database $::env(MEASURE_ODB)]
set means [dict create]
foreach clock [lsort [dict keys $registers]] {
  lassign [statistics [dict get $registers $clock]] count low mean high early late
  dict set means $clock $mean
  dict set figures $clock.registers $count
  dict set figures $clock.min $low
  dict set figures $clock.mean $mean
  dict set figures $clock.max $high
  puts [format "%s %-10s registers %6d  arrival min %6.1f  mean %6.1f  max %6.1f  skew %5.1f ps  (early min %6.1f, late max %6.1f)" \
    $prefix $clock $count $low $mean $high [expr {$high - $low}] $early $late]
}
foreach clock [lsort [dict keys $macros]] {
  lassign [statistics [dict get $macros $clock]] count low mean high early late
  puts [format "%s %-10s macros    %6d  arrival min %6.1f  mean %6.1f  max %6.1f  from the register mean %+6.1f to %+6.1f ps" \
    $prefix $clock $count $low $mean $high [expr {$low - [dict get $means $clock]}] [expr {$high - [dict get $means $clock]}]]
}
if {[llength $unclocked]} {
  puts "$prefix registers that no clock reaches: [llength $unclocked], [join [lrange $unclocked 0 4] {, }]"
}

# ----------------------------------------------------------------------------
# Partitions at the top
# ----------------------------------------------------------------------------

# A partition's registers see the arrival at its clock pin plus its own
# insertion delay, taken from the partition's measurement at this corner.
if {$part_master ne ""} {
  set instances {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $part_master} {
      lappend instances [$inst getName]
    }
  }
  if {![llength $instances]} {
    fail "no instance of $part_master"
  }

  # insertion that the partition's view carries, once written after the tree
  set view [dict create]
  if {[info exists ::env(MEASURE_PART_LIB)] && [file exists $::env(MEASURE_PART_LIB)]} {
    set stream [open $::env(MEASURE_PART_LIB) r]
    set pin ""
    set kind ""
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
        set kind ""
      } elseif {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> kind]} {
        continue
      } elseif {$kind ne "" && [regexp {values\s*\(\s*"([^",]+)} $line -> value]} {
        dict set view $pin $kind [string trim $value]
        set kind ""
      }
    }
    close $stream
  }

  set combined $registers
  foreach key [lsort [dict keys $part *.mean]] {
    set clock [string range $key 0 end-5]
    set inside [dict get $part $clock.mean]
    if {[dict exists $view $clock min] && [dict exists $view $clock max]} {
      set carried [format "view min %.1f  max %.1f ps" [dict get $view $clock min] [dict get $view $clock max]]
    } else {
      set carried "the view carries no insertion"
    }
    puts [format "%s %-10s %s registers %d, insertion min %.1f  mean %.1f  max %.1f ps (own measurement), %s" \
      $prefix $clock $part_master [dict get $part $clock.registers] \
      [dict get $part $clock.min] $inside [dict get $part $clock.max] $carried]
    foreach name [lsort $instances] {
      set pin [get_pins -quiet $name/$clock]
      set at [expr {[llength $pin] ? [lindex [arrivals $pin] 0] : ""}]
      if {$at eq ""} {
        fail "$name/$clock has no clock arrival"
        continue
      }
      set low  [expr {$at + [dict get $part $clock.min]}]
      set mean [expr {$at + $inside}]
      set high [expr {$at + [dict get $part $clock.max]}]
      set offset "  none"
      if {[dict exists $means $clock]} {
        set offset [format "%+6.1f" [expr {$mean - [dict get $means $clock]}]]
      }
      puts [format "%s %-10s %-8s pin %6.1f (slew %6.1f)  registers min %6.1f  mean %6.1f  max %6.1f  from the top's mean %s ps" \
        $prefix $clock $name $at [get_property $pin slew_max_rise] $low $mean $high $offset]
      dict lappend combined $clock [list $name.min $low $low $low] [list $name.max $high $high $high]
    }
  }

  # extremes over the top's registers and every partition's
  foreach clock [lsort [dict keys $combined]] {
    lassign [statistics [dict get $combined $clock]] count low mean high early late
    puts [format "%s %-10s both levels  arrival min %6.1f  max %6.1f  skew %5.1f ps" \
      $prefix $clock $low $high [expr {$high - $low}]]
  }
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Registers that a timed path joins to a port, with case analysis applied,
# by interface. Sign-off holds them to the limit, so they are listed here
# as warnings only.
set interfaces [dict create]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  regsub {\[\d+\]$} [get_full_name $port] "" base
  dict lappend interfaces $base $port
}

set port_registers [dict create]
set outside [dict create]
dict for {base ports} $interfaces {
  if {[get_property [lindex $ports 0] direction] eq "input"} {
    set path_ends [find_timing_paths -from $ports -path_delay max \
                     -group_path_count 1000000 -endpoint_path_count 1]
    set side endpoint
  } else {
    set path_ends [find_timing_paths -to $ports -path_delay max \
                     -group_path_count 1000000 -endpoint_path_count 64 -unique_paths_to_endpoint]
    set side startpoint
  }
  set found [dict create]
  foreach path_end $path_ends {
    set pin [get_property $path_end $side]
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name [get_cells -quiet -of_objects $pin]]
    if {[dict exists $owner $name]} {
      dict set found $name 1
      dict set port_registers $name 1
    }
  }

  set far {}
  foreach name [dict keys $found] {
    lassign [dict get $owner $name] clock time
    set offset [expr {$time - [dict get $means $clock]}]
    if {abs($offset) > $port_limit} {
      lappend far [list $name $clock $offset [expr {abs($offset)}]]
      dict set outside $name [list $clock $offset [expr {abs($offset)}]]
    }
  }
  if {[llength $far]} {
    lassign [lindex [lsort -real -decreasing -index 3 $far] 0] name clock offset
    puts [format "%s port %-14s registers %5d, WARNING %5d beyond %.0f ps of the %s mean, worst %s (%+.1f ps)" \
      $prefix $base [dict size $found] [llength $far] $port_limit $clock $name $offset]
  }
}
puts [format "%s port registers %d, %d beyond %.0f ps of their clock's mean" \
  $prefix [dict size $port_registers] [dict size $outside] $port_limit]

if {[info exists ::env(MEASURE_FIGURES)]} {
  file mkdir [file dirname $::env(MEASURE_FIGURES)]
  set stream [open $::env(MEASURE_FIGURES) w]
  dict for {key value} $figures {
    puts $stream [list $key $value]
  }
  dict for {name entry} $outside {
    puts $stream [list port_register.$name [lrange $entry 0 1]]
  }
  close $stream
}

finish
