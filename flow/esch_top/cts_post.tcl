# ============================================================================
# cts_post.tcl : the top's step after the clock tree (POST_CTS_TCL)
# ============================================================================

# ----------------------------------------------------------------------------
# Branch buffers beside their drivers
# ----------------------------------------------------------------------------

# The tree builder put a branch buffer of clk_core's register tree 38 um
# south of its driver, in the channel between the FIFO macros, while its
# leaves lie west of the macros and clock most of the event-port registers.
# Those registers came 10 to 16 ps after the clock's mean on the global route
# and missed hold at sign-off. A branch buffer that stands over 20 um farther
# from the centre of its sinks than its driver does is moved beside the
# driver.
proc esch_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set block [ord::get_db_block]
set branch_limit [ord::microns_to_dbu 20]
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set input  [$inst findITerm A]
  if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  if {[[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set sinks {}
  set branch 1
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      set branch 0
    }
    lappend sinks [$iterm getInst]
  }
  set driver ""
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {!$branch || ![llength $sinks] || $driver eq ""} {
    continue
  }

  set x 0
  set y 0
  foreach sink $sinks {
    lassign [esch_centre $sink] sx sy
    incr x $sx
    incr y $sy
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  lassign [esch_centre $inst] ix iy
  lassign [esch_centre $driver] dx dy
  set own   [expr {abs($ix - $x) + abs($iy - $y)}]
  set above [expr {abs($dx - $x) + abs($dy - $y)}]
  if {$own - $above <= $branch_limit} {
    continue
  }

  lassign [$driver getLocation] lx ly
  $inst setLocation $lx $ly
  puts [format "cts_post: %s moved beside %s, %.1f um nearer the centre of its sinks" \
    [$inst getName] [$driver getName] [ord::dbu_to_microns [expr {$own - $above}]]]
}

# ----------------------------------------------------------------------------
# Leaf buffers at their registers
# ----------------------------------------------------------------------------

# The tree builder put the leaf buffers of the ingress buffer's gated clock
# over the west ingress memory, and legalisation moved them to its west
# edge, while their registers stand in the channel between the two ingress
# memories: seven leaves 19 to 31 um from the centre of their registers. The
# leaf nets then crossed or went round the memory, and 10 of those registers
# drew 60 to 81 ps of clock slew at TT against sign-off's 60 ps (runs r27,
# r28). A leaf buffer that stands over 15 um from the centre of its
# registers moves to that centre, and legalisation then puts it on the
# nearest free site.
source $::env(ESCH_SCRIPTS)/trace_clock_tree.tcl
set leaf_limit [ord::microns_to_dbu 15]
set tree [esch_clock_trace $block [esch_clock_ports cts_post]]
dict for {domain leaves} [dict get $tree leaves] {
  foreach leaf $leaves {
    set sinks {}
    foreach iterm [[esch_clock_output $leaf] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [$iterm getInst]
      }
    }
    set x 0
    set y 0
    foreach sink $sinks {
      lassign [esch_centre $sink] sx sy
      incr x $sx
      incr y $sy
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]
    lassign [esch_centre $leaf] lx ly
    set offset [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$offset <= $leaf_limit} {
      continue
    }
    set master [$leaf getMaster]
    $leaf setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    puts [format "cts_post: leaf %s moved %.1f um to the centre of its %d registers" \
      [$leaf getName] [ord::dbu_to_microns $offset] [llength $sinks]]
  }
}

# A register far from its own leaf buffer hangs at the end of a long leaf
# wire: u_ingress.port_data[87] stood 39 um from its leaf, whose other
# registers lie together, and drew 65.6 ps of clock slew at TT on r27's
# routed top. A register over 25 um from its leaf buffer moves to the
# nearest leaf buffer of its own domain when that one is at most half as
# far. Leaves of one domain are balanced with each other, so the move
# changes its arrival by about the skew alone.
set stray_limit [ord::microns_to_dbu 25]
dict for {domain leaves} [dict get $tree leaves] {
  foreach leaf $leaves {
    lassign [esch_centre $leaf] lx ly
    foreach iterm [[esch_clock_output $leaf] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [esch_centre [$iterm getInst]] sx sy
      set own [expr {abs($lx - $sx) + abs($ly - $sy)}]
      if {$own <= $stray_limit} {
        continue
      }
      set best ""
      set best_distance $own
      foreach other $leaves {
        lassign [esch_centre $other] ox oy
        set distance [expr {abs($ox - $sx) + abs($oy - $sy)}]
        if {$distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      if {$best eq "" || 2 * $best_distance > $own} {
        continue
      }
      $iterm disconnect
      $iterm connect [esch_clock_output $best]
      puts [format "cts_post: %s/%s moved from leaf %s (%.1f um) to leaf %s (%.1f um)" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$leaf getName] \
        [ord::dbu_to_microns $own] [$best getName] [ord::dbu_to_microns $best_distance]]
    }
  }
}
detailed_placement

# ----------------------------------------------------------------------------
# Top registers balanced to the partitions' registers
# ----------------------------------------------------------------------------

# The partitions' pins are off the clock net while the tree is built
# (cts_pre.tcl), so the tree builder balances the top's branches among
# themselves. The pins are then fed from the root, and each branch below the
# trunk's root is then delayed to reach the partitions' registers, whose
# arrival is the pin's plus the partition's own mean insertion (written
# beside its views). Clocking the top earlier would take the difference from
# the hold of every path into a partition.
set delay_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set delay_step   30.0

source $::env(ESCH_SCRIPTS)/clock_build.tcl

set part_insertion [expr {[info exists ::env(ESCH_PART_INSERTION)] ? $::env(ESCH_PART_INSERTION) : ""}]
if {![string is double -strict $part_insertion]} {
  error "cts_post: no partition insertion beside its views (ESCH_PART_INSERTION '$part_insertion')"
}
set root_net [[[$block findInst clktrunk_root] findITerm Y] getNet]

# Each side's two partitions are fed from the root by one buffer between
# their pins, and each pin by a buffer 2 um from it (a pin fed from the
# spine's centre line took 54 to 103 ps of slew at SS). With the root
# driving the four pin buffers itself, the pins came 182 to 200 ps after the
# port, against 189 to 193 ps this way (runs/r21).
set pin_gap [ord::microns_to_dbu 2.0]
lassign [[$block findInst clktrunk_root] getLocation] root_x root_y
set sides [dict create]
foreach name $::esch_part_clock_pins {
  set iterm [[$block findInst $name] findITerm clk_core]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend sides [expr {$x < $root_x ? "west" : "east"}] [list $iterm $x $y]
}
set offset [expr {$pin_gap + [$delay_master getWidth]}]
foreach side [dict keys $sides] {
  set pins [dict get $sides $side]
  set x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]
  set x [expr {$side eq "west" ? $x + $offset : $x - $offset}]
  set side_net [esch_place_buffer $block $delay_master clkside_$side $x $root_y $root_net]
  foreach pin $pins {
    lassign $pin iterm pin_x pin_y
    set name [[$iterm getInst] getName]
    set x [expr {$side eq "west" ? $pin_x + $offset : $pin_x - $offset}]
    $iterm connect [esch_place_buffer $block $delay_master clkbuf_pin_$name $x $pin_y $side_net]
    puts [format "cts_post: %s/clk_core driven by clkbuf_pin_%s at (%.1f, %.1f) from clkside_%s" \
      $name $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $pin_y] $side]
  }
}
global_connect
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(ESCH_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm clk_core] ne "NULL"} {
    set arrival [get_property [get_pins [$inst getName]/clk_core] arrival_max_rise]
    lappend pins $arrival
    puts [format "cts_post: %s/clk_core at %.1f ps, its registers at %.1f ps" [$inst getName] $arrival [expr {$arrival + $part_insertion}]]
  }
}
set target [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + $part_insertion}]

set inserted 0
foreach iterm [esch_loads $root_net] {
  set inst [$iterm getInst]
  if {[string match clkside_* [$inst getName]]} {
    continue
  }
  set mean [esch_branch_mean $inst]
  if {$mean eq ""} {
    continue
  }
  set count [expr {max(0, int(($target - $mean) / $delay_step + 0.25))}]
  puts [format "cts_post: branch %s: registers at %.1f ps, %.1f ps before the partitions' registers, %d delay buffers" \
    [$inst getName] $mean [expr {$target - $mean}] $count]
  if {$count > 0} {
    esch_insert_delay $iterm $count $delay_master
    incr inserted $count
  }
}
puts [format "cts_post: target %.1f ps, %d delay buffers" $target $inserted]
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Memories and repair on placement wires
# ----------------------------------------------------------------------------

# The shared step gives the memories their clock leaves, reads the SDC again
# on the built tree and repairs timing on placement wires.
source $::env(ESCH_SCRIPTS)/cts_post.tcl

# ----------------------------------------------------------------------------
# A buffer at each port that meets logic
# ----------------------------------------------------------------------------

# The scan chains are stitched after the flow buffers the ports, so a chain
# that starts or ends on a port can meet it without a buffer, and ASAP7's
# scan flop has only QN, which the functional logic shares with scan_out.
# Each such port gets a buffer of its own beside it (sign-off's electrical
# check wants a buffer at each port that switches).
set port_buffer BUFx2_ASAP7_75t_L
set port_master [[ord::get_db] findMaster $port_buffer]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {($input || [$iterm isOutputSignal]) && ![string match BUF* [$master getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  # The port keeps its own net, which then holds only the port and the
  # buffer, and the logic moves to a new net behind the buffer.
  set name [$bterm getName]
  set stem [string map {[ _ ] _} $name]
  set inst [odb::dbInst_create $block $port_master port_buffer_$stem]
  set inner [odb::dbNet_create $block port_logic_$stem]
  $inner setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {$input} {
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  } else {
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "cts_post: $name buffered by port_buffer_$stem"
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Repair on the global route
# ----------------------------------------------------------------------------

# Clock nets cross the spine's macros on M4 to M7 and detour around them. A
# leaf's arrival read from placement wires was up to 53 ps early against the
# global route, so hold repair at global route found 566 endpoints and ran
# an incremental route in every round for over 40 minutes (runs/r13).
# Timing is therefore repaired once more here, on the parasitics of a
# global route, which leaves the global-route stage the few endpoints that
# its own route moves.
global_route -congestion_iterations 30
estimate_parasitics -global_routing

# The SDC takes each clock's reference register for the port budgets from
# the arrivals when it is read. Read once more on the global route, it picks
# the register at the mean that sign-off will see; read on placement wires,
# its reference lay in a branch about 130 ps late, which hid hold misses at
# the event ports from repair (sign-off -47 ps at FF).
read_sdc $::env(ESCH_SDC)
set_propagated_clock [all_clocks]
foreach clock {clk_core clk_fabric clk_apb} {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || [string match fake* $master] || $master eq "esch_part"} {
      continue
    }
    lappend times [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "cts_post: %-10s %5d registers, arrival at SS from the mean %+.1f to %+.1f ps" $clock \
    [llength $times] [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
}
puts "cts_post: on the global route, before repair"
report_worst_slack -min
report_worst_slack -max
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
