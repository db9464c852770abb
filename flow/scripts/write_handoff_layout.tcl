# ============================================================================
# write_handoff_layout.tcl : hand-off LEF abstract and netlists of a level
# ============================================================================

read_db $::env(HANDOFF_DATABASE)

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set design [$block getName]
set output $::env(HANDOFF_DIR)

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc rect {box} {
  return "RECT  [um [lindex $box 0]] [um [lindex $box 1]] [um [lindex $box 2]] [um [lindex $box 3]] ;"
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Fill, tap and decap cells carry no signal pin and are left out of both
# netlists, as in the flow's final netlist and sign-off's LVS netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $output/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $output/${design}_pg.v

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------

set supply_layer $::env(HANDOFF_SUPPLY_LAYER)
set lef [open $output/$design.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  ORIGIN [um [expr {-[$die xMin]}]] [um [expr {-[$die yMin]}]] ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
puts $lef "  SYMMETRY X Y ;"

set signal_pins 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set use [$bterm getSigType]
  if {$use in {POWER GROUND}} {
    continue
  }
  puts $lef "  PIN [$bterm getName]"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE $use ;"
  foreach bpin [$bterm getBPins] {
    puts $lef "    PORT"
    foreach box [$bpin getBoxes] {
      puts $lef "      LAYER [[$box getTechLayer] getName] ;"
      puts $lef "        [rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
    }
    puts $lef "    END"
  }
  puts $lef "  END [$bterm getName]"
  incr signal_pins
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# Only the straps on the supply layer become pins: the level above connects
# there and nowhere else, and every shape below stays inside the blockage.
set straps {}
foreach net [$block getNets] {
  set use [$net getSigType]
  if {$use ni {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_layer} {
        continue
      }
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $boxes]} {
    error "write_handoff_layout: [$net getName] has no strap on $supply_layer"
  }
  puts $lef "  PIN [$net getName]"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  puts $lef "      LAYER $supply_layer ;"
  foreach box [lsort -integer -index 1 $boxes] {
    puts $lef "        [rect $box]"
  }
  puts $lef "    END"
  puts $lef "  END [$net getName]"
  lappend straps {*}$boxes
  puts "write_handoff_layout: [$net getName] [llength $boxes] straps on $supply_layer"
}

# ----------------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------------

# The parts of the outline that no rectangle of the list covers, in
# horizontal bands between the rectangles' edges.
proc uncovered {outline boxes} {
  lassign $outline left bottom right top
  set edges [list $bottom $top]
  foreach box $boxes {
    lappend edges [expr {max($bottom, min($top, [lindex $box 1]))}]
    lappend edges [expr {max($bottom, min($top, [lindex $box 3]))}]
  }
  set edges [lsort -integer -unique $edges]
  set free {}
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set spans {}
    foreach box $boxes {
      if {[lindex $box 1] <= $low && [lindex $box 3] >= $high} {
        lappend spans [list [lindex $box 0] [lindex $box 2]]
      }
    }
    set x $left
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span start end
      if {$start > $x} {
        lappend free [list $x $low [expr {min($start, $right)}] $high]
      }
      set x [expr {max($x, $end)}]
    }
    if {$x < $right} {
      lappend free [list $x $low $right $high]
    }
  }
  return $free
}

# Every routing layer up to the supply layer is blocked over the whole
# outline, and the supply layer itself wherever it has no strap.
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
puts $lef "  OBS"
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  puts $lef "    LAYER [$layer getName] ;"
  if {[$layer getName] eq $supply_layer} {
    foreach box [uncovered $outline $straps] {
      puts $lef "      [rect $box]"
    }
    break
  }
  puts $lef "      [rect $outline]"
}
puts $lef "  END"
puts $lef "END $design\n\nEND LIBRARY"
close $lef

puts "write_handoff_layout: $design $signal_pins signal pins, [llength $physical] physical-only masters left out"
