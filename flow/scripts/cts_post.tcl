# ============================================================================
# cts_post.tcl : after the clock tree (POST_CTS_TCL, SKIP_CTS_REPAIR_TIMING)
# ============================================================================

# ----------------------------------------------------------------------------
# Memory clock pins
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

# Leaf nets: nets driven by a buffer or inverter that reach the clock pins
# of registers or clock gates, by root net, with the driver's place.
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

# Each memory gets a leaf buffer of its own beside its clock pins, fed from
# the net above the nearest leaf, so that it is clocked about a leaf ahead of
# the registers. The memories' inputs need about 50 ps of hold, while their
# outputs keep over 170 ps. Hung on register leaves instead, the partition's
# banks took 2,053 hold buffers, against 549 this way.
set macro_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set macro_gap    [ord::microns_to_dbu 1.5]
set block [ord::get_db_block]
set macro_pins [dict create]
foreach entry $::esch_macro_clock_pins {
  lassign $entry inst_name pin_name root
  dict lappend macro_pins $inst_name [list $pin_name $root]
}

dict for {inst_name pins} $macro_pins {
  set inst [$block findInst $inst_name]
  lassign [lindex $pins 0] pin_name root
  set box [[$inst findITerm $pin_name] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![dict exists $leaves $root]} {
    error "cts_post: no leaf of $root for $inst_name"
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

  set parent ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set parent [$input getNet]
        }
      }
    }
  }
  if {$parent eq ""} {
    error "cts_post: no net above [$best getName] for $inst_name"
  }

  # beside the pins, outside the memory's edge that carries them
  set body [$inst getBBox]
  if {$px - [$body xMin] < [$body xMax] - $px} {
    set x [expr {[$body xMin] - $macro_gap - [$macro_master getWidth]}]
  } else {
    set x [expr {[$body xMax] + $macro_gap}]
  }
  set y [expr {$py - [$macro_master getHeight] / 2}]
  set stem [string map {\\ "" [ _ ] _ . _} $inst_name]
  set buffer [odb::dbInst_create $block $macro_master clkbuf_macro_$stem]
  set own [odb::dbNet_create $block clknet_macro_$stem]
  $own setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $own
  foreach entry $pins {
    [$inst findITerm [lindex $entry 0]] connect $own
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts_post: %s on clkbuf_macro_%s at (%.2f, %.2f), fed from %s above %s" \
    $inst_name $stem [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$parent getName] [$best getName]]
}
global_connect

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

source $::env(ESCH_SCRIPTS)/scan_reorder.tcl

# Shift paths between scan flops on different branches need hold buffers
# beyond the resizer's default share of the design.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
