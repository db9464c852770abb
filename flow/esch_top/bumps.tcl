# ============================================================================
# bumps.tcl : bump array and its feed points on M9
# ============================================================================

# First centre and count of the bump rows and columns, centred on the die
# with every pad inside it.
proc esch_bump_array {block} {
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set pitch $::env(BUMP_PITCH)
  set pad   $::env(BUMP_PAD)
  set result [dict create pitch $pitch pad $pad]
  foreach key {columns rows} length [list [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]] {
    set count [expr {int(floor(($length - $pad) / $pitch)) + 1}]
    set first [expr {($length - ($count - 1) * $pitch) / 2.0}]
    dict set result $key [list $first $count]
  }
  return $result
}

# VDD where the column and row indices add up to an even number
proc esch_bump_net {column row} {
  return [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
}

# Feed points of every bump: {net x y} in um, spaced along the centre line of
# each M9 strap of the bump's net that runs under its pad.
proc esch_bump_points {block {step 2.0}} {
  set dbu   [$block getDbUnitsPerMicron]
  set bumps [esch_bump_array $block]
  set pitch [dict get $bumps pitch]
  set half  [expr {[dict get $bumps pad] / 2.0}]
  lassign [dict get $bumps columns] column_first column_count
  lassign [dict get $bumps rows]    row_first    row_count

  set straps [dict create VDD {} VSS {}]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        dict lappend straps $name [list \
          [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }

  set points {}
  for {set column 0} {$column < $column_count} {incr column} {
    set x [expr {$column_first + $column * $pitch}]
    for {set row 0} {$row < $row_count} {incr row} {
      set y   [expr {$row_first + $row * $pitch}]
      set net [esch_bump_net $column $row]
      set found 0
      foreach strap [dict get $straps $net] {
        lassign $strap centre low high
        if {abs($centre - $x) > $half} {
          continue
        }
        set from [expr {max($low, $y - $half)}]
        set to   [expr {min($high, $y + $half)}]
        for {set along [expr {$from + $step / 2}]} {$along < $to} {set along [expr {$along + $step}]} {
          lappend points [list $net [format %.3f $centre] [format %.3f $along]]
          set found 1
        }
      }
      if {!$found} {
        error "bumps: no $net strap on M9 under the bump at $x $y"
      }
    }
  }
  return $points
}
