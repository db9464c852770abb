# ============================================================================
# floorplan_ir_sparse_straps.tcl : top grid with one strap pair per bump
# ============================================================================

read_db $::env(CASE_INPUT)
source $::env(ESCH_TOP_DIR)/bumps.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set bumps [esch_bump_array $block]
set pitch [dict get $bumps pitch]

# distance of a centre line from the nearest bump row or column
proc off_bump {centre first count pitch} {
  set best 1e9
  for {set index 0} {$index < $count} {incr index} {
    set best [expr {min($best, abs($centre - ($first + $index * $pitch)))}]
  }
  return $best
}

# Only the strap of each net nearest the bump's centre line stays on M8 and
# M9; the outer straps of every group and the straps between bumps go, with
# the vias on them.
set removed {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M9"} {
        lassign [dict get $bumps columns] first count
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      } elseif {$layer eq "M8"} {
        lassign [dict get $bumps rows] first count
        set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      } else {
        continue
      }
      if {[off_bump $centre $first $count $pitch] > 2.0} {
        lappend removed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbSBox_destroy $box
      }
    }
  }
}

set vias 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {[[$via getTopLayer] getName] ni {M8 M9}} {
        continue
      }
      lassign [$box getViaXY] x y
      foreach strap $removed {
        lassign $strap x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          odb::dbSBox_destroy $box
          incr vias
          break
        }
      }
    }
  }
}

odb::dbStringProperty_create $block generator "tests/cases/floorplan_ir_sparse_straps.tcl"
write_db $::env(CASE_OUTPUT)
puts "floorplan_ir_sparse_straps: [llength $removed] straps and $vias vias removed"
