# ============================================================================
# summary_slvt.tcl : level with 35% of its cells swapped to SLVT
# ============================================================================

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set db    [ord::get_db]

proc find_master {db name} {
  foreach lib [$db getLibs] {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} {
      return $master
    }
  }
  return "NULL"
}

# cells as the summary counts them: no blocks, fill, decaps or taps
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  lappend cells $inst
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

# LVT cells become SLVT until 35% are, just over the 32% limit. Both
# flavours share one footprint, so the placement stays legal.
set wanted [expr {int(ceil(0.35 * [llength $cells]))}]
foreach inst $cells {
  if {$slvt >= $wanted} {
    break
  }
  if {![regexp {^(.*_ASAP7_75t_)L$} [[$inst getMaster] getName] -> stem]} {
    continue
  }
  set twin [find_master $db ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
  }
}

odb::dbStringProperty_create $block generator "tests/cases/summary_slvt.tcl"
write_db $::env(CASE_OUTPUT)
puts "summary_slvt: $slvt of [llength $cells] cells SLVT"
