# ============================================================================
# scan_stitch.tcl : scan chains by location within each clock domain
# ============================================================================

# SCAN_CHAINS maps each clock to the scan port bits of its chains, for
# example "clk_core {0 1 2 3}". SCAN_CHAIN_FILE receives the chain list.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set max_length  1000
set column_step [expr {round(2.0 * $dbu)}]

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] {}
  }
}

set domains {}
dict for {clock bits} $::env(SCAN_CHAINS) {
  set members {}
  foreach cell [all_registers -clock [get_clocks $clock]] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {![dict exists $scan_flops $name]} continue
    if {[dict get $scan_flops $name] ne ""} {
      error "scan_stitch: $name is clocked by [dict get $scan_flops $name] and $clock"
    }
    dict set scan_flops $name $clock
    lappend members [$block findInst $name]
  }
  dict set domains $clock $members
}

set unclocked [dict keys [dict filter $scan_flops value {}]]
if {[llength $unclocked]} {
  error "scan_stitch: [llength $unclocked] scan flops in no listed domain, e.g. [lindex $unclocked 0]"
}

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------

# A flop whose D is reached by no clocked check, only by a set_max_delay
# bound or by nothing, captures a foreign or asynchronous signal: it is a
# synchronizer's first stage. No chain may end on one, because the capture
# of the chain's last bit would then cross domains.
proc is_first_stage {inst} {
  set ends [find_timing_paths -to [get_pins [$inst getName]/D] -path_delay max]
  if {[llength $ends] == 0} {
    return 1
  }
  foreach end $ends {
    if {[$end is_unconstrained] || [$end is_path_delay]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Flops are cut into horizontal bands of equal count, one per chain, and
# each group of a band is walked in 2 um columns, alternately from east and
# from west.
proc column_walk {flops step east_first} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {$x / $step}]
    if {$east_first} {
      set column [expr {-$column}]
    }
    set row [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $row $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Within a band, flops are taken in groups by the net on their clock pin, so
# that a chain crosses from one clock branch to another (an ungated branch
# to a clock gate's, say) once per group. Each crossing is a shift path
# between branches that the tree builder balances only coarsely, and needs
# hold buffers.
proc branch_walk {flops step} {
  set groups {}
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    dict lappend groups [expr {$net eq "NULL" ? "" : [$net getName]}] $inst
  }
  set keyed {}
  dict for {net members} $groups {
    set sum 0
    foreach inst $members {
      incr sum [lindex [$inst getLocation] 0]
    }
    lappend keyed [list [expr {-$sum / [llength $members]}] $net]
  }
  set order {}
  set east_first 1
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend order {*}[column_walk [dict get $groups [lindex $entry 1]] $step $east_first]
    set east_first [expr {!$east_first}]
  }
  return $order
}

set chains {}
dict for {clock members} $domains {
  set bits  [dict get $::env(SCAN_CHAINS) $clock]
  set count [llength $bits]
  set total [llength $members]
  if {$total == 0} {
    error "scan_stitch: no scan flops in $clock"
  }
  if {$total > $count * $max_length} {
    error "scan_stitch: $total flops in $clock exceed $count chains of $max_length"
  }

  set by_height [lmap entry [lsort -integer -index 0 [lmap inst $members {
    list [lindex [$inst getLocation] 1] $inst
  }]] {lindex $entry 1}]

  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {$total / $count + ($chain < $total % $count)}]
    set band [lrange $by_height $start [expr {$start + $length - 1}]]
    incr start $length

    set order [branch_walk $band $column_step]

    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [is_first_stage [lindex $order $last]]} {
      incr last -1
    }
    if {$last < 0} {
      error "scan_stitch: chain $chain of $clock holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    lappend chains [list $clock [lindex $bits $chain] $order]
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

foreach chain $chains {
  lassign $chain clock bit order

  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$bit\]"]
    $scan_in connect $net
  }

  foreach inst $order {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $net
    set net [output_net $block $inst]
  }

  # scan_out is tied low in the RTL: take the last flop and drop the tie
  # cell and the buffers that fed nothing else
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    set driver [[lindex [$old getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      set next "NULL"
    } elseif {[string match BUF* $master]} {
      set next [[$driver findITerm A] getNet]
    } else {
      error "scan_stitch: scan_out\[$bit\] was driven by [$driver getName] ($master)"
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $next
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set file [open $::env(SCAN_CHAIN_FILE) w]
puts $file "# chain clock scan_in scan_out length, then its flops from scan_in on"
foreach chain $chains {
  lassign $chain clock bit order
  set wire 0
  set previous ""
  foreach inst $order {
    lassign [$inst getLocation] x y
    if {$previous ne ""} {
      set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
  }
  puts [format "scan_stitch: chain %2d %-10s %4d flops, %7.1f um" $bit $clock [llength $order] [expr {double($wire) / $dbu}]]
  puts $file "chain $bit $clock scan_in\[$bit\] scan_out\[$bit\] [llength $order]"
  foreach inst $order {
    puts $file "  [$inst getName]"
  }
}
close $file
