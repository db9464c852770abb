# ============================================================================
# scan_lockup.tcl : lockup latches on shift paths between leaves
# ============================================================================

# The partition sources it after the global-route stage's repair
# (POST_GLOBAL_ROUTE_TCL = scan_lockup_grt.tcl), and its sign-off
# configuration lists the latches under [[allow]]. Run r24 also tried it at
# the end of each level's clock-tree hook, where it changed nothing. The
# top does not source it: its routed layouts of run r27 have no shift path
# with more than two hold buffers in series, and sign-off fails an
# [[allow]] name that matches nothing. The chains are read from
# SCAN_CHAIN_FILE, which scan_reorder.tcl writes.
#
# A shift path from a flop on one leaf to the scan input of a flop on a
# later leaf takes hold buffers. Where the repair has put more than
# LOCKUP_HOLD_BUFFERS (default 2) in series on such a path, they are
# removed and the path gets a lockup latch instead: a DLLx1 (transparent
# while its clock is low) clocked from the launching flop's leaf net and
# placed beside that flop. The capture flop then takes a value that changed
# half a cycle after the launch edge. Every latch is named lockup_N; the
# structure check's allow entry and the cell summary know them by that
# prefix. Paths from a scan_in port are not crossings and keep their
# buffers. On a globally routed database the changed nets are routed
# incrementally and the guides written again.

set lockup_master_name DLLx1_ASAP7_75t_L
set lockup_allowed [expr {[info exists ::env(LOCKUP_HOLD_BUFFERS)] ? $::env(LOCKUP_HOLD_BUFFERS) : 2}]
set lockup_master  [[ord::get_db] findMaster $lockup_master_name]
if {$lockup_master eq "NULL"} {
  error "scan_lockup: no master $lockup_master_name"
}
set block [ord::get_db_block]
set routed [expr {[info exists ::env(LOCKUP_ROUTED)] && $::env(LOCKUP_ROUTED)}]

# chains from the chain file: bit -> flops from scan_in on
set lockup_chains {}
set stream [open $::env(SCAN_CHAIN_FILE)]
set bit ""
foreach line [split [read $stream] "\n"] {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  if {[regexp {^chain (\d+) } $line -> bit]} {
    dict set lockup_chains $bit {}
  } elseif {$bit ne "" && [regexp {^  (\S+)$} $line -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan_lockup: chain $bit lists $name, which is not in the database"
    }
    dict lappend lockup_chains $bit $inst
  } else {
    error "scan_lockup: unparsed line in $::env(SCAN_CHAIN_FILE): $line"
  }
}
close $stream
if {![dict size $lockup_chains]} {
  error "scan_lockup: no chain in $::env(SCAN_CHAIN_FILE)"
}
# the latches already placed, so that new ones get new numbers
set lockup_count 0
foreach inst [$block getInsts] {
  if {[regexp {^lockup_(\d+)$} [$inst getName] -> number] && $number >= $lockup_count} {
    set lockup_count [expr {$number + 1}]
  }
}
set lockup_first $lockup_count

# The hold buffers in series in front of a scan input, back to the net
# that the launching flop drives: {buffers data_net}, with buffers from the
# flop's side. Only the repair's buffers (hold*) that drive nothing else
# are taken; the walk stops at any other cell.
proc scan_lockup_buffers {pin launch} {
  set launch_net [[$launch findITerm QN] getNet]
  set net [$pin getNet]
  set buffers {}
  while {$net ne "NULL" && $net ne $launch_net} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match hold* [$driver getName]] \
          || ![string match BUF* [[$driver getMaster] getName]] \
          || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
      return [list {} ""]
    }
    set buffers [linsert $buffers 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  if {$net ne $launch_net} {
    return [list {} ""]
  }
  return [list $buffers $net]
}

set lockup_links 0
set lockup_removed 0
set lockup_histogram {}
if {$routed} {
  global_route -start_incremental
}
dict for {bit order} $lockup_chains {
  set launch ""
  foreach inst $order {
    set previous $launch
    set launch $inst
    if {$previous eq ""} {
      continue
    }
    set launch_clock  [[$previous findITerm CLK] getNet]
    set capture_clock [[$inst findITerm CLK] getNet]
    if {$launch_clock eq $capture_clock} {
      continue
    }
    incr lockup_links
    set pin [$inst findITerm SI]
    lassign [scan_lockup_buffers $pin $previous] buffers data
    dict incr lockup_histogram [llength $buffers]
    if {[llength $buffers] <= $lockup_allowed} {
      continue
    }
    # the buffers and their nets out, the latch in
    set names [lmap buffer $buffers {$buffer getName}]
    foreach buffer $buffers {
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr lockup_removed
    }
    set name lockup_$lockup_count
    set latch [odb::dbInst_create $block $lockup_master $name]
    set out [odb::dbNet_create $block ${name}_q]
    $pin connect $out
    [$latch findITerm D] connect $data
    [$latch findITerm Q] connect $out
    [$latch findITerm CLK] connect $launch_clock
    lassign [$previous getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    puts [format "scan_lockup: chain %d: %s on %s in place of %d hold buffers (%s), from %s to %s on %s" \
      $bit $name [$launch_clock getName] [llength $buffers] [join $names " "] \
      [$previous getName] [$inst getName] [$capture_clock getName]]
    incr lockup_count
  }
}
set histogram [lmap key [lsort -integer [dict keys $lockup_histogram]] {
  format "%d with %d" [dict get $lockup_histogram $key] $key
}]
puts "scan_lockup: shift paths between leaves by hold buffers in series: [join $histogram {, }]"
puts "scan_lockup: [expr {$lockup_count - $lockup_first}] lockup latches in place of $lockup_removed hold buffers on $lockup_links shift paths between leaves ($lockup_count in all)"
if {$lockup_count > $lockup_first} {
  global_connect
  detailed_placement
}
if {$routed} {
  global_route -end_incremental
  write_guides $::env(RESULTS_DIR)/route.guide
  estimate_parasitics -global_routing
} elseif {$lockup_count > $lockup_first} {
  estimate_parasitics -placement
}
