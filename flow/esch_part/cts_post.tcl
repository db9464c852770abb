# ============================================================================
# cts_post.tcl : the partition's gate feed and balance after the tree
# ============================================================================

# The tree builder reaches the clock gates through a macro tree rooted at
# their centroid, about 140 ps after the pin at SS, and then delays the free
# registers to match. Here every gate is fed from one root beside the pin by
# a buffer beside its group, and the free registers and each gate are then
# balanced by delay buffers where the arrivals call for them.

source $::env(ESCH_SCRIPTS)/clock_build.tcl

set block       [ord::get_db_block]
set feed_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set delay_cell  BUFx24_ASAP7_75t_L
set delay_step  30.0
set group_gates 6
set clock_port  clk_core

proc centre_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc tree_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

set port_net [[$block findBTerm $clock_port] getNet]

# ----------------------------------------------------------------------------
# Gates off the macro tree
# ----------------------------------------------------------------------------

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
    [$inst findITerm CLK] disconnect
  }
}

# tree buffers left without loads
set pruned 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![tree_buffer $inst]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [esch_loads $net]] || [llength [$net getBTerms]])} {
      continue
    }
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr pruned
      set changed 1
    }
  }
}
puts "cts_post: [llength $gates] gates taken off the macro tree, $pruned of its buffers removed"

# ----------------------------------------------------------------------------
# Free registers without the builder's delay chain
# ----------------------------------------------------------------------------

# The chain is the run of single-load buffers from the pin's net down to the
# register tree's root.
set removed 0
while {1} {
  set loads [esch_loads $port_net]
  set chain ""
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {![tree_buffer $inst]} {
      continue
    }
    set next [[$inst findITerm Y] getNet]
    if {$next eq "NULL"} {
      continue
    }
    set below [esch_loads $next]
    if {[llength $below] == 1 && [tree_buffer [[lindex $below 0] getInst]]} {
      set chain $inst
    }
  }
  if {$chain eq ""} {
    break
  }
  set next [[$chain findITerm Y] getNet]
  set load [lindex [esch_loads $next] 0]
  $load disconnect
  $load connect $port_net
  odb::dbInst_destroy $chain
  odb::dbNet_destroy $next
  incr removed
}
set roots [lmap iterm [esch_loads $port_net] {$iterm getInst}]
puts "cts_post: $removed delay buffers removed ahead of the register tree, the pin drives [join [lmap inst $roots {$inst getName}] {, }]"

# ----------------------------------------------------------------------------
# Feed buffers beside the gates
# ----------------------------------------------------------------------------

set parts 1
while {[llength $gates] > $parts * $group_gates} {
  set parts [expr {$parts * 2}]
}
set items [lmap gate $gates {list $gate {*}[$gate getLocation]}]
set feed 0
foreach group [esch_bisect $items $parts] {
  set members [lmap item $group {lindex $item 0}]
  set buffer [odb::dbInst_create $block $feed_master clkfeed_$feed]
  set net [odb::dbNet_create $block clkfeed_net_$feed]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  foreach gate $members {
    [$gate findITerm CLK] connect $net
  }
  lassign [centre_of $members] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts_post: clkfeed_%d at (%.1f, %.1f) feeds %s" $feed \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [join [lmap gate $members {$gate getName}] {, }]]
  incr feed
}

# ----------------------------------------------------------------------------
# Bank clock pins
# ----------------------------------------------------------------------------

# Each bank gets a buffer of its own beside its clock pins, fed from the
# root, so that it is clocked well ahead of the registers: its inputs need
# about 50 ps of hold and its outputs keep over 170 ps (runs/r16). Hung on
# the free registers' tree instead, one bank came 20 ps after their mean.
set bank_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set bank_gap    [ord::microns_to_dbu 1.5]
set banks [dict create]
foreach entry $::esch_macro_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend banks $inst_name $pin_name
}
dict for {inst_name pin_names} $banks {
  set inst [$block findInst $inst_name]
  set box  [[$inst findITerm [lindex $pin_names 0]] getBBox]
  set px   [expr {([$box xMin] + [$box xMax]) / 2}]
  set py   [expr {([$box yMin] + [$box yMax]) / 2}]
  set body [$inst getBBox]
  if {$px - [$body xMin] < [$body xMax] - $px} {
    set x [expr {[$body xMin] - $bank_gap - [$bank_master getWidth]}]
  } else {
    set x [expr {[$body xMax] + $bank_gap}]
  }
  set stem   [string map {\\ "" [ _ ] _ . _} $inst_name]
  set buffer [odb::dbInst_create $block $bank_master clkbank_$stem]
  set net    [odb::dbNet_create $block clkbank_net_$stem]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $net
  }
  $buffer setLocation $x [expr {$py - [$bank_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts "cts_post: $inst_name clocked by clkbank_$stem"
}
set ::esch_macro_clock_pins {}

# ----------------------------------------------------------------------------
# Root beside the pin
# ----------------------------------------------------------------------------

# The pin's net spreads over about 300 um to the feeds, the free registers'
# root and the banks. A root buffer beside the pin takes that load, so that
# the pin itself drives one short net (sign-off drives every port, the clock
# too, by a cell of drive 8 at most).
set root_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set pin_box [[$block findBTerm $clock_port] getBBox]
set core [$block getCoreArea]
set root_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$root_master getWidth])}]
set root_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$root_master getHeight])}]
set root [odb::dbInst_create $block $root_master clkroot]
set root_net [odb::dbNet_create $block clkroot_net]
$root_net setSigType CLOCK
foreach iterm [esch_loads $port_net] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
puts [format "cts_post: clkroot beside the pin at (%.1f, %.1f)" [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]]
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Gates straight onto their leaves
# ----------------------------------------------------------------------------

# The tree builder puts one buffer right after each gate, which then drives
# the leaf buffers. The gate is sized up to drive the leaves itself.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set collapsed 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set loads [esch_loads $gated]
  if {[llength $loads] != 1} {
    continue
  }
  set first [[lindex $loads 0] getInst]
  if {![tree_buffer $first]} {
    continue
  }
  set below [[$first findITerm Y] getNet]
  foreach iterm [esch_loads $below] {
    $iterm disconnect
    $iterm connect $gated
  }
  odb::dbInst_destroy $first
  odb::dbNet_destroy $below
  $gate swapMaster $gate_master
  incr collapsed
}
puts "cts_post: $collapsed gates drive their leaves directly"
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(ESCH_SDC)
set_propagated_clock [all_clocks]

for {set pass 0} {$pass < 2} {incr pass} {
  estimate_parasitics -placement
  set branches {}
  foreach inst $roots {
    lappend branches [$inst findITerm A]
  }
  foreach gate $gates {
    lappend branches [$gate findITerm CLK]
  }
  set means [dict create]
  foreach iterm $branches {
    set mean [esch_branch_mean [$iterm getInst]]
    if {$mean ne ""} {
      dict set means $iterm $mean
    }
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  if {$pass == 0} {
    dict for {iterm mean} $means {
      puts [format "cts_post: branch %-50s registers at %.1f ps" [[$iterm getInst] getName] $mean]
    }
  }
  dict for {iterm mean} $means {
    if {$mean == $latest} {
      set latest_name [[$iterm getInst] getName]
    }
  }
  set inserted 0
  dict for {iterm mean} $means {
    set count [expr {int(($latest - $mean) / $delay_step + ($pass == 0 ? 0.25 : 0.0))}]
    if {$count > 0} {
      puts [format "cts_post: pass %d, %s/%s: registers at %.1f ps, %.1f ps before the latest branch, %d delay buffers" \
        $pass [[$iterm getInst] getName] [[$iterm getMTerm] getName] $mean [expr {$latest - $mean}] $count]
      esch_insert_delay $iterm $count [[ord::get_db] findMaster $delay_cell]
      incr inserted $count
    }
  }
  puts [format "cts_post: pass %d, latest branch %s at %.1f ps, %d delay buffers" $pass $latest_name $latest $inserted]
  if {!$inserted} {
    break
  }
  global_connect
  detailed_placement
}

source $::env(ESCH_SCRIPTS)/cts_post.tcl
