# ============================================================================
# clock_build.tcl : procedures of the clock-tree hooks of both levels
# ============================================================================

proc esch_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc esch_tree_cell {inst} {
  return [regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]
}

# items as {object x y}, split into equal halves across the longer side
proc esch_bisect {items parts} {
  if {$parts <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width > $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [esch_bisect [lrange $sorted 0 [expr {$half - 1}]] [expr {$parts / 2}]] \
                 [esch_bisect [lrange $sorted $half end] [expr {$parts / 2}]]]
}

# mean late arrival of the registers below an instance's output, in ps,
# through buffers, inverters and clock gates; partitions are left out
proc esch_branch_mean {inst} {
  set times {}
  set stack {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend stack [$iterm getNet]
    }
  }
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach load [esch_loads $net] {
      set sink [$load getInst]
      if {[[$sink getMaster] isBlock]} {
        continue
      }
      if {[esch_tree_cell $sink]} {
        foreach iterm [$sink getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend stack [$iterm getNet]
          }
        }
      } elseif {[[$load getMTerm] getName] eq "CLK"} {
        lappend times [get_property [get_pins [$sink getName]/CLK] arrival_max_rise]
      }
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# a buffer centred at (x, y) on a clock net of its own
proc esch_place_buffer {block master name x y input} {
  set inst [odb::dbInst_create $block $master $name]
  set net  [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $net
}

# count delay buffers in series ahead of a pin, beside its instance
set ::esch_delay_index 0
proc esch_insert_delay {iterm count master} {
  global esch_delay_index
  set block [ord::get_db_block]
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  $iterm disconnect
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master clkdelay_$esch_delay_index]
    set next [odb::dbNet_create $block clkdelay_net_$esch_delay_index]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $next
    incr esch_delay_index
  }
  $iterm connect $net
}
