# ============================================================================
# check_floorplan.tcl : floorplan and scan targets of a placed level
# ============================================================================

# CHECK_LEVEL names the level (esch_part or esch_top), CHECK_ODB and
# CHECK_CONFIG its database and config.mk. Chains are checked unless
# CHECK_STAGE is "floorplan".

set level  $::env(CHECK_LEVEL)
set stage  [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
set failed 0

# Targets of the specification
set part_utilization 48.0
set part_aspect      1.5
set max_chain        1000
set max_channel      12.0
set top_layer        [dict create esch_part M6 esch_top M7]
set min_halo         0.5

proc report {item ok text} {
  upvar #0 failed failed
  if {$ok} {
    puts "check_floorplan: $item: pass ($text)"
  } else {
    puts "check_floorplan: $item: FAIL ($text)"
    set failed 1
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

# plain 'export NAME = value' lines of the level's config.mk
set settings [dict create]
set stream [open $::env(CHECK_CONFIG) r]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $stream

proc setting {name} {
  upvar #0 settings settings
  if {![dict exists $settings $name]} {
    return ""
  }
  return [dict get $settings $name]
}

report routing_layer [expr {[setting MAX_ROUTING_LAYER] eq [dict get $top_layer $level]}] \
  "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER], target [dict get $top_layer $level]"

# A partition sized by the flow must ask for the targets; one with a fixed
# outline is held to them by the measurements below.
if {$level eq "esch_part" && [setting CORE_UTILIZATION] ne ""} {
  report config_utilization [expr {[setting CORE_UTILIZATION] == $part_utilization}] \
    "CORE_UTILIZATION [setting CORE_UTILIZATION], target $part_utilization"
}
if {$level eq "esch_part" && [setting CORE_ASPECT_RATIO] ne ""} {
  report config_aspect [expr {[setting CORE_ASPECT_RATIO] == $part_aspect}] \
    "CORE_ASPECT_RATIO [setting CORE_ASPECT_RATIO], target $part_aspect"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  }
}

proc masters_of {name} {
  upvar #0 blocks blocks
  set names {}
  foreach inst $blocks {
    if {[[$inst getMaster] getName] eq $name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Die side that a macro's pin edge faces. The kit's SRAMs carry their pins
# on the left edge of the master.
proc pin_side {inst} {
  switch [$inst getOrient] {
    R0 - MX   { return west }
    MY - R180 { return east }
    default   { return other }
  }
}

# ----------------------------------------------------------------------------
# Utilization and outline (partition)
# ----------------------------------------------------------------------------

if {$level eq "esch_part"} {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      continue
    }
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * $cell_area / $core_area}]

  # The core is sized at 48% for the synthesized netlist. The scan swap and
  # the repairs add area, so the placed figure may lie up to 12 points above.
  if {$stage eq "floorplan"} {
    set low [expr {$part_utilization - 2}]
    set high [expr {$part_utilization + 10}]
  } else {
    set low [expr {$part_utilization - 2}]
    set high [expr {$part_utilization + 12}]
  }
  report utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of the core, allowed %.0f to %.0f%%" $utilization $low $high]

  set aspect [expr {double([$die dy]) / [$die dx]}]
  report outline [expr {abs($aspect - $part_aspect) <= 0.02}] \
    [format "%.1f x %.1f um, height %.3f of width, portrait %.1f:1" [um [$die dx]] [um [$die dy]] $aspect $part_aspect]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No row, and so no standard cell, within min_halo of any block.
set crowded {}
foreach inst $blocks {
  set box [$inst getBBox]
  set halo [expr {round($min_halo * [$block getDbUnitsPerMicron])}]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
      lappend crowded [$inst getName]
      break
    }
  }
}
report keepouts [expr {[llength $blocks] > 0 && [llength $crowded] == 0}] \
  "[llength $blocks] blocks, rows within $min_halo um of: [expr {[llength $crowded] ? [join $crowded {, }] : {none}}]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { return [list west  [$box yMin] [[$box getTechLayer] getRoutingLevel]] }
      if {[$box xMax] >= [$die xMax]} { return [list east  [$box yMin] [[$box getTechLayer] getRoutingLevel]] }
      if {[$box yMin] <= [$die yMin]} { return [list south [$box xMin] [[$box getTechLayer] getRoutingLevel]] }
      if {[$box yMax] >= [$die yMax]} { return [list north [$box xMin] [[$box getTechLayer] getRoutingLevel]] }
      return [list inside 0 0]
    }
  }
  return [list unplaced 0 0]
}

if {$level eq "esch_part"} {
  # every signal pin on the spine edge (east, drawn), on M1 to M6
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    lassign [pin_edge $bterm] side along level_number
    if {$side ne "east" || $level_number < 1 || $level_number > 6} {
      lappend wrong "[$bterm getName] ($side, level $level_number)"
    }
  }
  report pin_sides [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count pins on the east edge, wrong: [expr {[llength $wrong] ? [join [lrange $wrong 0 9] {, }] : {none}}]"
} else {
  # the channel row: between the north and south partitions
  set parts [masters_of esch_part]
  set channel_low  [$die yMin]
  set channel_high [$die yMax]
  foreach name $parts {
    set box [[$block findInst $name] getBBox]
    if {[$box yMax] < ([$die yMin] + [$die yMax]) / 2} {
      set channel_low [expr {max($channel_low, [$box yMax])}]
    } else {
      set channel_high [expr {min($channel_high, [$box yMin])}]
    }
  }

  set rules {
    {ev_*}            west  channel
    {cpl_*}           west  channel
    {gnt_*}           east  channel
    {bus_in*}         north any
    {bus_out*}        south any
    {apb_*}           south any
    {scan_*}          south any
    {test_mode}       south any
  }
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach {pattern side where} $rules {
      if {![string match $pattern $name]} {
        continue
      }
      incr count
      lassign [pin_edge $bterm] found along level_number
      set ok [expr {$found eq $side && $level_number >= 2 && $level_number <= 7}]
      if {$ok && $where eq "channel"} {
        set ok [expr {$along >= $channel_low && $along <= $channel_high}]
      }
      if {!$ok} {
        lappend wrong "$name ($found, level $level_number)"
      }
      break
    }
  }
  report pin_sides [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count interface pins on their edges, wrong: [expr {[llength $wrong] ? [join [lrange $wrong 0 9] {, }] : {none}}]"
}

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

if {$level eq "esch_part"} {
  # banks in two columns with their pin edges facing each other
  set banks [masters_of fakeregfile_64x64]
  set columns [dict create]
  foreach name $banks {
    set inst [$block findInst $name]
    dict lappend columns [[$inst getBBox] xMin] $inst
  }
  set ok [expr {[dict size $columns] == 2}]
  set text "[llength $banks] banks in [dict size $columns] columns"
  foreach name $banks {
    set box [[$block findInst $name] getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      set ok 0
      append text ", $name outside the core"
    }
  }
  if {$ok} {
    lassign [lsort -integer [dict keys $columns]] west_x east_x
    foreach inst [dict get $columns $west_x] {
      if {[pin_side $inst] ne "east"} { set ok 0; append text ", [$inst getName] faces [pin_side $inst]" }
    }
    foreach inst [dict get $columns $east_x] {
      if {[pin_side $inst] ne "west"} { set ok 0; append text ", [$inst getName] faces [pin_side $inst]" }
    }
  }
  report bank_columns $ok $text
} else {
  # partitions: west column drawn, east column mirrored about the y axis
  set expected [dict create u_part0 {north west R0} u_part1 {south west R0} u_part2 {north east MY} u_part3 {south east MY}]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set ok [expr {[llength [masters_of esch_part]] == 4}]
  set text "[llength [masters_of esch_part]] partitions"
  dict for {name place} $expected {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set ok 0
      append text ", $name missing"
      continue
    }
    lassign $place row column orient
    set box [$inst getBBox]
    set at_row    [expr {[$box yMin] + [$box yMax] > 2 * $centre_y ? "north" : "south"}]
    set at_column [expr {[$box xMin] + [$box xMax] > 2 * $centre_x ? "east" : "west"}]
    if {$at_row ne $row || $at_column ne $column || [$inst getOrient] ne $orient} {
      set ok 0
      append text ", $name at $at_row $at_column [$inst getOrient]"
    }
  }
  report partitions $ok $text

  # channel between the north and south partitions
  set channel [um [expr {$channel_high - $channel_low}]]
  report channel [expr {$channel > 0 && $channel <= $max_channel}] \
    [format "%.2f um between the partition rows, at most %.0f" $channel $max_channel]

  # FIFO macros along the spine sides, pin edges toward the spine's centre
  set fifos [masters_of fakeram_256x128]
  set ok [expr {[llength $fifos] == 2}]
  set text "[llength $fifos] FIFO macros"
  foreach name $fifos {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set inward [expr {[$box xMin] + [$box xMax] < 2 * $centre_x ? "east" : "west"}]
    if {[pin_side $inst] ne $inward} {
      set ok 0
    }
    append text ", $name pins [pin_side $inst]"
  }
  report fifo_orientation $ok $text
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Clock domain of a flop: its clock pin traced back through buffers,
# inverters and clock gates to a clock port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The instance that drives a net, seen through buffers, or the port name.
proc source_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    set inst [$driver getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list inst $inst]
  }
  return [list none ""]
}

# A lockup latch that the flow puts on a shift path between clock leaves
# (flow/scripts/scan_lockup.tcl): a DLL cell under the prefix lockup_.
proc is_lockup {inst} {
  return [expr {[string match lockup_* [$inst getName]] && [string match DLL* [[$inst getMaster] getName]]}]
}

# Loads of a net, seen through buffers and through lockup latches from D to
# Q: {iterm ITERM} or {bterm BTERM}.
proc loads_of {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[is_lockup $inst] && [[$iterm getMTerm] getName] eq "D"} {
        lappend nets [[$inst findITerm Q] getNet]
      } else {
        lappend found [list iterm $iterm]
      }
    }
    foreach bterm [$current getBTerms] {
      lappend found [list bterm $bterm]
    }
  }
  return $found
}

if {$stage eq "placed"} {
  # every flop a scan flop; lockup latches apart
  set flops {}
  set plain {}
  set lockups 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    if {[string match SDFH* [$master getName]]} {
      dict set flops [$inst getName] [clock_port [$inst findITerm CLK]]
    } elseif {[is_lockup $inst]} {
      incr lockups
    } else {
      lappend plain "[$inst getName] ([$master getName])"
    }
  }
  report scan_flops [expr {[dict size $flops] > 0 && [llength $plain] == 0}] \
    "[dict size $flops] scan flops, $lockups lockup latches, others: [expr {[llength $plain] ? [join [lrange $plain 0 4] {, }] : {none}}]"

  # chains from each scan_in port through SI and QN to a scan_out port
  set chained [dict create]
  set problems {}
  set lengths {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
      continue
    }
    set net [$bterm getNet]
    set chain {}
    set ended ""
    while {$net ne "NULL" && [llength $chain] <= 2 * $max_chain} {
      set next ""
      foreach entry [loads_of $net] {
        lassign $entry kind load
        if {$kind eq "bterm"} {
          if {[string match scan_out* [$load getName]]} {
            set ended [$load getName]
          }
        } elseif {[[$load getMTerm] getName] eq "SI"} {
          set next [$load getInst]
        }
      }
      if {$next eq "" || $ended ne ""} {
        break
      }
      lappend chain $next
      set net [[$next findITerm QN] getNet]
    }
    if {![llength $chain]} {
      # a chain inside a partition passes straight through the top
      continue
    }
    if {$ended ne "scan_out\[$bit\]"} {
      lappend problems "chain $bit ends at '$ended'"
    }
    set clocks [lsort -unique [lmap inst $chain {dict get $flops [$inst getName]}]]
    if {[llength $clocks] != 1} {
      lappend problems "chain $bit mixes [join $clocks { and }]"
    }
    if {[llength $chain] > $max_chain} {
      lappend problems "chain $bit holds [llength $chain] flops"
    }

    # The last flop must not be a synchronizer's first stage: a flop whose
    # data comes from a port or from a flop of another clock.
    set last [lindex $chain end]
    lassign [source_of [[$last findITerm D] getNet]] kind from
    if {$kind eq "port" && ![string match scan_* $from]} {
      lappend problems "chain $bit ends on [$last getName], fed by port $from"
    } elseif {$kind eq "inst" && [dict exists $flops [$from getName]] \
                && [dict get $flops [$from getName]] ne [dict get $flops [$last getName]]} {
      lappend problems "chain $bit ends on [$last getName], fed from [dict get $flops [$from getName]]"
    }

    foreach inst $chain {
      dict set chained [$inst getName] $bit
    }
    lappend lengths "$bit:[llength $chain]"
  }
  set loose [expr {[dict size $flops] - [dict size $chained]}]
  if {$loose} {
    lappend problems "$loose scan flops on no chain"
  }
  report scan_chains [expr {[llength $lengths] > 0 && [llength $problems] == 0}] \
    "chains [join $lengths { }], [expr {[llength $problems] ? [join [lrange $problems 0 5] {; }] : {one domain each, none ends on a first stage}}]"
}

if {$failed} {
  puts "check_floorplan: $level FAIL"
  exit 1
}
puts "check_floorplan: $level PASS"
exit 0
