# ============================================================================
# clock_tree_flat.tcl : partition with every register on the clock port
# ============================================================================

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set root  [[$block findBTerm clk_core] getNet]

# Every register and clock gate leaves its leaf net for the port's net. The
# tree's buffers stay in place and drive nothing.
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  $clock disconnect
  $clock connect $root
  incr moved
}

odb::dbStringProperty_create $block generator "tests/cases/clock_tree_flat.tcl"
write_db $::env(CASE_OUTPUT)
puts "clock_tree_flat: $moved clock pins on [$root getName]"
