# ============================================================================
# clock_trace.tcl : clock tree levels, delay buffers and their sinks
# ============================================================================

# TRACE_LEVEL names the level, TRACE_ODB its database after the tree,
# TRACE_SDC its constraints and TRACE_LIBS the Liberty of one corner.
# TRACE_SPEF gives extracted parasitics, else placement wires are estimated.

set level  $::env(TRACE_LEVEL)
set prefix "clock_trace: $level"

foreach name {TRACE_ODB TRACE_SDC} {
  if {![file exists $::env($name)]} {
    puts "$prefix: FAIL ($name $::env($name) does not exist)"
    exit 1
  }
}

foreach file $::env(TRACE_LIBS) {
  read_liberty $file
}
read_db $::env(TRACE_ODB)
set block [ord::get_db_block]

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(TRACE_SPEF)] && $::env(TRACE_SPEF) ne ""} {
  read_spef $::env(TRACE_SPEF)
} else {
  estimate_parasitics -placement
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TRACE_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Walk from each clock port
# ----------------------------------------------------------------------------

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc late {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {![llength $pin]} {
    return ""
  }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return ""
  }
  return $value
}

proc tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^(BUF|INV|CKINV|HB|ICG)} $master]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc clock_input_of {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $net && [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_hpwl {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend boxes [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin]]
  }
  if {[llength $boxes] < 2} {
    return 0.0
  }
  set xs [lmap box $boxes {lindex $box 0}]
  set ys [lmap box $boxes {lindex $box 1}]
  return [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# node: name master depth parent in out wire hpwl fanout x y
proc walk {net depth parent driver_out} {
  upvar #0 nodes nodes sinks sinks
  set hpwl [net_hpwl $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set at [late $iterm]
    if {[[$inst getMaster] isBlock] || ![tree_cell $inst]} {
      dict set sinks $name [list [[$inst getMaster] getName] $parent $at]
      continue
    }
    if {[regexp {^ICG} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set output [output_of $inst]
    if {$output eq ""} {
      continue
    }
    set out [late $output]
    lassign [$inst getLocation] x y
    set wire [expr {$at ne "" && $driver_out ne "" ? $at - $driver_out : ""}]
    dict set nodes $name [list [[$inst getMaster] getName] $depth $parent $at $out $wire \
      [net_hpwl [$output getNet]] [expr {[llength [[$output getNet] getITerms]] - 1}] [um $x] [um $y]]
    walk [$output getNet] [expr {$depth + 1}] $name $out
  }
}

proc sinks_below {name} {
  upvar #0 children children sinks sinks sink_children sink_children
  set found {}
  if {[dict exists $sink_children $name]} {
    lappend found {*}[dict get $sink_children $name]
  }
  if {[dict exists $children $name]} {
    foreach child [dict get $children $name] {
      lappend found {*}[sinks_below $child]
    }
  }
  return $found
}

set traced 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      continue
    }
    set nodes [dict create]
    set sinks [dict create]
    walk [$port getNet] 1 "" 0.0
    if {![dict size $nodes]} {
      puts "$prefix: $clock_name: FAIL (no tree cell behind port [$port getName])"
      exit 1
    }
    incr traced

    set children [dict create]
    dict for {name node} $nodes {
      set parent [lindex $node 2]
      if {$parent ne ""} {
        dict lappend children $parent $name
      }
    }
    set sink_children [dict create]
    set kinds [dict create]
    set late_sinks {}
    dict for {name sink} $sinks {
      lassign $sink master parent at
      dict lappend sink_children $parent $name
      regsub {_ASAP7_75t_(R|L|SL)$} $master {} kind
      dict incr kinds $kind
      if {$at ne ""} {
        lappend late_sinks [list $name $at $parent]
      }
    }
    set late_sinks [lsort -real -index 1 $late_sinks]
    lassign [lindex $late_sinks 0] first_sink first_at
    lassign [lindex $late_sinks end] last_sink last_at last_parent

    puts [format "%s %-10s %d tree cells, %d sinks (%s), sink arrival %.1f to %.1f ps" $prefix $clock_name \
      [dict size $nodes] [dict size $sinks] \
      [join [lmap {kind count} [dict get $kinds] {format "%s %d" $kind $count}] ", "] $first_at $last_at]

    # levels
    set levels [dict create]
    dict for {name node} $nodes {
      dict lappend levels [lindex $node 1] $name
    }
    foreach depth [lsort -integer [dict keys $levels]] {
      set masters [dict create]
      set outs {}
      set delays {}
      set wires {}
      set lengths {}
      foreach name [dict get $levels $depth] {
        lassign [dict get $nodes $name] master - - in out wire hpwl
        regsub {_ASAP7_75t_(R|L|SL)$} $master {} master
        dict incr masters $master
        if {$out ne ""} { lappend outs $out }
        if {$in ne "" && $out ne ""} { lappend delays [expr {$out - $in}] }
        if {$wire ne ""} { lappend wires $wire }
        lappend lengths $hpwl
      }
      puts [format "%s %-10s level %2d: %4d cells (%s), out %6.1f to %6.1f ps, cell %5.1f to %5.1f ps, wire in up to %5.1f ps, out net up to %6.1f um" \
        $prefix $clock_name $depth [llength [dict get $levels $depth]] \
        [join [lmap {master count} [dict get $masters] {format "%s %d" $master $count}] " "] \
        [tcl::mathfunc::min {*}$outs] [tcl::mathfunc::max {*}$outs] \
        [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] \
        [tcl::mathfunc::max 0 {*}$wires] [tcl::mathfunc::max {*}$lengths]]
    }

    # upper levels, in tree order
    set depth_limit [expr {[info exists ::env(TRACE_DEPTH)] ? $::env(TRACE_DEPTH) : 0}]
    set stack [lreverse [lsort [lmap name [dict keys $nodes] {
      expr {[lindex [dict get $nodes $name] 2] eq "" ? $name : [continue]}
    }]]]
    while {[llength $stack]} {
      set name [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      lassign [dict get $nodes $name] master depth parent in out wire hpwl fanout x y
      if {$depth > $depth_limit} {
        continue
      }
      set below [sinks_below $name]
      puts [format "%s %-10s tree %s%-30s %-20s (%6.1f, %6.1f) out %6.1f ps, fanout %3d, net %5.1f um, %4d sinks" \
        $prefix $clock_name [string repeat "  " $depth] $name $master $x $y $out $fanout $hpwl [llength $below]]
      if {[dict exists $children $name]} {
        lappend stack {*}[lreverse [lsort [dict get $children $name]]]
      }
    }

    # the path to the latest sink
    set chain {}
    set name $last_parent
    while {$name ne ""} {
      set chain [linsert $chain 0 $name]
      set name [lindex [dict get $nodes $name] 2]
    }
    puts "$prefix $clock_name path to the latest sink $last_sink ([format %.1f $last_at] ps):"
    foreach name $chain {
      lassign [dict get $nodes $name] master depth parent in out wire hpwl fanout x y
      puts [format "%s %-10s   %2d %-28s %-22s (%6.1f, %6.1f) wire %5.1f ps  cell %5.1f ps  out %6.1f ps  net %6.1f um" \
        $prefix $clock_name $depth $name $master $x $y $wire [expr {$out - $in}] $out $hpwl]
    }

    # Delay buffers: a tree buffer whose output drives exactly one pin, that
    # of another tree cell, adds delay and no fanout.
    dict for {name node} $nodes {
      lassign $node master depth parent in out wire hpwl
      if {![regexp {^(BUF|HB)} $master] || ![dict exists $children $name]} {
        continue
      }
      set kids [dict get $children $name]
      if {[llength $kids] != 1 || [dict exists $sink_children $name]} {
        continue
      }
      set below [sinks_below $name]
      set times [lmap sink $below {lindex [dict get $sinks $sink] 2}]
      set times [lsearch -all -inline -not $times {}]
      puts [format "%s %-10s delay buffer %-28s %-22s level %2d at (%6.1f, %6.1f), %5.1f ps, %5d sinks below at %6.1f to %6.1f ps" \
        $prefix $clock_name $name $master $depth [lindex $node 8] [lindex $node 9] [expr {$out - $in}] \
        [llength $below] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }

    # the latest sinks, which the balance follows
    puts "$prefix $clock_name latest sinks:"
    foreach entry [lrange [lreverse $late_sinks] 0 4] {
      lassign $entry name at parent
      puts [format "%s %-10s   %-40s %6.1f ps, leaf %s" $prefix $clock_name $name $at $parent]
    }
  }
}

if {!$traced} {
  puts "$prefix: FAIL (no clock port with a tree)"
  exit 1
}
puts "$prefix PASS"
