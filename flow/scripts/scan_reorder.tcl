# ============================================================================
# scan_reorder.tcl : scan chains re-ordered along the built clock tree
# ============================================================================

# Sourced by cts_post.tcl once the SDC is read on the tree. SCAN_CHAINS and
# SCAN_CHAIN_FILE are those of scan_stitch.tcl.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set max_length 1000

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------

set ::scan_domain {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set ::scan_domain [$inst getName] {}
  }
}

dict for {clock bits} $::env(SCAN_CHAINS) {
  foreach cell [all_registers -clock [get_clocks $clock]] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {![dict exists $::scan_domain $name]} continue
    if {[dict get $::scan_domain $name] ne ""} {
      error "scan_reorder: $name is clocked by [dict get $::scan_domain $name] and $clock"
    }
    dict set ::scan_domain $name $clock
  }
}

set unclocked [dict keys [dict filter $::scan_domain value {}]]
if {[llength $unclocked]} {
  error "scan_reorder: [llength $unclocked] scan flops in no listed domain, e.g. [lindex $unclocked 0]"
}

proc scan_reorder_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan_reorder: [$inst getName] has no clock net"
  }
  return [$net getName]
}

proc scan_reorder_crossings {order} {
  set count 0
  set previous ""
  foreach inst $order {
    set leaf [scan_reorder_leaf $inst]
    if {$previous ne "" && $leaf ne $previous} {
      incr count
    }
    set previous $leaf
  }
  return $count
}

# ----------------------------------------------------------------------------
# Chains as they stand
# ----------------------------------------------------------------------------

proc scan_reorder_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Driver of a net seen back through buffers: {port NAME}, {inst INST} or
# {none ""}.
proc scan_reorder_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [scan_reorder_driver $net]
    if {$driver eq ""} {
      return [list none ""]
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return [list inst $driver]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list none ""]
}

# Scan inputs and scan_out ports that a net reaches through buffers.
proc scan_reorder_next {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend ports $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $::scan_domain [$inst getName]]} {
        lappend flops $inst
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $flops $ports]
}

# A flop that captures a foreign or asynchronous signal: its D is reached
# by no clocked check, only by a set_max_delay bound, or straight from a
# port or from a flop of another clock. No chain may end on one, because
# the capture of the chain's last bit would then cross domains. Nor may a
# chain end on a flop whose QN net already carries a functional port, which
# would then share it with scan_out.
proc scan_reorder_no_end {inst} {
  foreach bterm [[[$inst findITerm QN] getNet] getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 1
    }
  }
  set ends [find_timing_paths -to [get_pins [$inst getName]/D] -path_delay max]
  if {[llength $ends] == 0} {
    return 1
  }
  foreach end $ends {
    if {[$end is_unconstrained] || [$end is_path_delay]} {
      return 1
    }
  }
  lassign [scan_reorder_source [[$inst findITerm D] getNet]] kind from
  if {$kind eq "port" && ![string match scan_* $from]} {
    return 1
  }
  if {$kind eq "inst" && [dict exists $::scan_domain [$from getName]] \
        && [dict get $::scan_domain [$from getName]] ne [dict get $::scan_domain [$inst getName]]} {
    return 1
  }
  return 0
}

# The chains are traced from their scan_in ports, so that the stage can run
# again on its own input after the chain file has been rewritten. A chain's
# head is the net on its first SI, behind the scan_in buffer where there is
# one. Its tail is its last flop, which stays last.
set old_chains {}
set heads {}
set tails {}
set chained {}
dict for {clock bits} $::env(SCAN_CHAINS) {
  foreach bit $bits {
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      error "scan_reorder: scan_in\[$bit\] is missing or unconnected"
    }
    set net [$scan_in getNet]
    set order {}
    while {1} {
      lassign [scan_reorder_next $net] flops ports
      if {[llength $flops] + [llength $ports] != 1} {
        error "scan_reorder: chain $bit reaches [llength $flops] scan inputs and [llength $ports] scan outputs after [llength $order] flops"
      }
      if {[llength $ports]} {
        break
      }
      set inst [lindex $flops 0]
      if {[dict get $::scan_domain [$inst getName]] ne $clock} {
        error "scan_reorder: chain $bit of $clock reaches [$inst getName] of [dict get $::scan_domain [$inst getName]]"
      }
      if {[dict exists $chained [$inst getName]]} {
        error "scan_reorder: chain $bit reaches [$inst getName] a second time"
      }
      dict set chained [$inst getName] $bit
      lappend order $inst
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "scan_reorder: [$inst getName] of chain $bit drives nothing"
      }
    }
    set scan_out [lindex $ports 0]
    if {[$scan_out getName] ne "scan_out\[$bit\]" || ![llength $order]} {
      error "scan_reorder: chain $bit ends at [$scan_out getName] after [llength $order] flops"
    }

    set head [[[lindex $order 0] findITerm SI] getNet]

    # The last flop keeps its place, and with it whatever joins its QN to
    # scan_out: a port buffer, the port itself, or a net that the repair
    # shares with functional loads.
    set tail [lindex $order end]
    if {[scan_reorder_no_end $tail]} {
      error "scan_reorder: chain $bit ends on [$tail getName], which no chain may end on"
    }

    dict set old_chains $bit $order
    dict set heads $bit $head
    dict set tails $bit $tail
  }
}

if {[dict size $chained] != [dict size $::scan_domain]} {
  error "scan_reorder: [expr {[dict size $::scan_domain] - [dict size $chained]}] scan flops are on no chain"
}

# ----------------------------------------------------------------------------
# Order along the tree
# ----------------------------------------------------------------------------

# Every net of a clock's tree, with the scan flops that it clocks and the
# nets below it, through buffers, inverters and clock gates. Each entry
# carries the count of flops below it and the sum of their clock arrivals.
proc scan_reorder_tree {net} {
  if {[dict exists $::scan_tree $net]} {
    error "scan_reorder: the clock tree meets [$net getName] twice"
  }
  dict set ::scan_tree $net {}
  set flops {}
  set children {}
  set count 0
  set arrival 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [dict exists $::scan_domain [$inst getName]]} {
      lappend flops $inst
      incr count
      set arrival [expr {$arrival + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
      continue
    }
    if {![regexp {^(BUF|INV|CKINV|CKBUF|HB|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set child [$output getNet]
      scan_reorder_tree $child
      lassign [dict get $::scan_tree $child] -> -> child_count child_arrival
      if {$child_count} {
        lappend children $child
        incr count $child_count
        set arrival [expr {$arrival + $child_arrival}]
      }
    }
  }
  dict set ::scan_tree $net [list $flops $children $count $arrival]
}

proc scan_reorder_distance {from x y} {
  return [expr {abs([lindex $from 0] - $x) + abs([lindex $from 1] - $y)}]
}

# Depth first from the root. The flops of a net and the branches below it
# are taken latest mean clock arrival first, so that a shift path from one
# leaf to the next mostly runs from a later clock to an earlier one and
# needs no hold buffer. A net's own flops are walked nearest neighbour
# first.
proc scan_reorder_walk {net} {
  lassign [dict get $::scan_tree $net] flops children
  set items {}
  if {[llength $flops]} {
    set own 0.0
    foreach inst $flops {
      set own [expr {$own + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    }
    lappend items [list flops [expr {$own / [llength $flops]}]]
  }
  foreach child $children {
    lassign [dict get $::scan_tree $child] -> -> child_count child_arrival
    lappend items [list $child [expr {$child_arrival / $child_count}]]
  }

  foreach item [lsort -real -decreasing -index 1 $items] {
    set item [lindex $item 0]
    if {$item ne "flops"} {
      scan_reorder_walk $item
      continue
    }
    set left $flops
    while {[llength $left]} {
      set best 0
      set best_distance -1
      for {set i 0} {$i < [llength $left]} {incr i} {
        lassign [[lindex $left $i] getLocation] x y
        set distance [scan_reorder_distance $::scan_position $x $y]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend ::scan_order $inst
      set ::scan_position [$inst getLocation]
    }
  }
}

proc scan_reorder_place {object} {
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [$object getLocation]
}

set new_chains {}
set crossings_before 0
set crossings_after 0
set pairs 0
dict for {clock bits} $::env(SCAN_CHAINS) {
  # tree of the clock from its port
  set sources [get_property [get_clocks $clock] sources]
  if {[llength $sources] != 1} {
    error "scan_reorder: $clock has [llength $sources] sources"
  }
  set root_port [$block findBTerm [get_full_name [lindex $sources 0]]]
  if {$root_port eq "NULL" || [$root_port getNet] eq "NULL"} {
    error "scan_reorder: no root net of $clock"
  }

  set ::scan_tree {}
  scan_reorder_tree [$root_port getNet]
  set ::scan_order {}
  set ::scan_position [scan_reorder_place $root_port]
  scan_reorder_walk [$root_port getNet]

  set total [llength [dict keys [dict filter $::scan_domain value $clock]]]
  if {[llength $::scan_order] != $total} {
    error "scan_reorder: [llength $::scan_order] of $total scan flops of $clock hang on its tree"
  }
  set count [llength $bits]
  if {$total > $count * $max_length} {
    error "scan_reorder: $total flops in $clock exceed $count chains of $max_length"
  }
  set last_flops {}
  foreach bit $bits {
    dict set last_flops [[dict get $tails $bit] getName] $bit
  }
  set ::scan_order [lmap inst $::scan_order {expr {[dict exists $last_flops [$inst getName]] ? [continue] : $inst}}]
  set total [llength $::scan_order]

  # Equal pieces of the order, each given to the chain whose ports lie
  # nearest its ends. A piece is never reversed, which would turn its
  # shift paths from earlier clocks to later ones.
  set pieces {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {$total / $count + ($chain < $total % $count)}]
    lappend pieces [lrange $::scan_order $start [expr {$start + $length - 1}]]
    incr start $length
  }
  foreach bit $bits {
    # places of the chain's ports or port buffers
    set head [dict get $heads $bit]
    if {[llength [$head getBTerms]]} {
      lassign [scan_reorder_place [lindex [$head getBTerms] 0]] head_x head_y
    } else {
      lassign [scan_reorder_place [scan_reorder_driver $head]] head_x head_y
    }
    set tail [dict get $tails $bit]
    lassign [$tail getLocation] tail_x tail_y

    set best ""
    set best_cost -1
    for {set i 0} {$i < [llength $pieces]} {incr i} {
      set piece [lindex $pieces $i]
      set cost [expr {[scan_reorder_distance [[lindex $piece 0] getLocation] $head_x $head_y] \
                    + [scan_reorder_distance [[lindex $piece end] getLocation] $tail_x $tail_y]}]
      if {$best_cost < 0 || $cost < $best_cost} {
        set best $i
        set best_cost $cost
      }
    }
    set order [concat [lindex $pieces $best] [list $tail]]
    set pieces [lreplace $pieces $best $best]

    dict set new_chains $bit [list $clock $order]
    incr crossings_before [scan_reorder_crossings [dict get $old_chains $bit]]
    incr crossings_after [scan_reorder_crossings $order]
    incr pairs [expr {[llength $order] - 1}]
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# SI onto the previous QN
set old_nets {}
dict for {bit chain} $new_chains {
  lassign $chain clock order
  set net [dict get $heads $bit]
  foreach inst $order {
    set pin [$inst findITerm SI]
    set old [$pin getNet]
    if {$old ne $net} {
      dict set old_nets [$old getName] $old
      $pin disconnect
      $pin connect $net
    }
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }
}

# Buffers that fed SI pins alone now drive nothing. Port nets are never
# touched.
set removed 0
set names [dict keys $old_nets]
while {[llength $names]} {
  set names [lassign $names name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    continue
  }
  set driver [scan_reorder_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend names [$input getName]
  }
}

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set file [open $::env(SCAN_CHAIN_FILE) w]
puts $file "# chain clock scan_in scan_out length, then its flops from scan_in on"
dict for {bit chain} $new_chains {
  lassign $chain clock order
  set wire 0
  set previous ""
  set leaves {}
  foreach inst $order {
    lassign [$inst getLocation] x y
    if {$previous ne ""} {
      set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
    dict set leaves [scan_reorder_leaf $inst] {}
  }
  puts [format "scan_reorder: chain %2d %-10s %4d flops, %3d leaf nets, %3d leaf changes, %7.1f um" \
    $bit $clock [llength $order] [dict size $leaves] [scan_reorder_crossings $order] [expr {double($wire) / $dbu}]]
  puts $file "chain $bit $clock scan_in\[$bit\] scan_out\[$bit\] [llength $order]"
  foreach inst $order {
    puts $file "  [$inst getName]"
  }
}
close $file
puts "scan_reorder: $crossings_before of $pairs neighbour pairs on different leaf nets before, $crossings_after after"
puts "scan_reorder: $removed buffers left without loads removed"
