# ============================================================================
# cts_post.tcl : after the clock tree (POST_CTS_TCL, SKIP_CTS_REPAIR_TIMING)
# ============================================================================

# ----------------------------------------------------------------------------
# Memory clock pins on the register tree
# ----------------------------------------------------------------------------

# The root net that a clock net hangs from through buffers and inverters
# alone, or "" when a clock gate or other logic lies between.
proc esch_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|CKBUF|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net $input
  }
  return ""
}

# Leaf nets: nets driven by a buffer or inverter that reach register clock
# pins, by root net, with the driver's place.
set leaves [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock]} {
      incr sinks
    }
  }
  if {$driver eq "" || $sinks == 0} {
    continue
  }
  if {![regexp {^(BUF|INV|CKINV|CKBUF)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set root [esch_clock_root $net]
  if {$root eq ""} {
    continue
  }
  set box [[$driver getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend leaves $root [list $net $x $y]
}

set block [ord::get_db_block]
foreach entry $::esch_macro_clock_pins {
  lassign $entry inst_name pin_name root
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![dict exists $leaves $root]} {
    error "cts_post: no register leaf of $root for $inst_name/$pin_name"
  }
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $root] {
    lassign $leaf net x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "cts_post: %s/%s on %s, %.1f um from its driver" \
    $inst_name $pin_name [$best getName] [expr {$best_distance / 1000.0}]]
}

# ----------------------------------------------------------------------------
# Port budgets on the built tree, then repair
# ----------------------------------------------------------------------------

# The SDC finds its reference registers once the tree exists, so it is read
# again here and timing is repaired only afterwards.
set ::clock_tree_built 1
read_sdc $::env(ESCH_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# Shift paths between scan flops on different branches need hold buffers
# beyond the resizer's default share of the design.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
