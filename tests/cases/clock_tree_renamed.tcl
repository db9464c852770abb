# ============================================================================
# clock_tree_renamed.tcl : level with every tree cell under a new name
# ============================================================================

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# The tree builder's cells (clkbuf, clkload, delaybuf) become ctstree_0 and
# onwards. The nets keep their names.
set cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]} {
    lappend cells $inst
  }
}
if {![llength $cells]} {
  error "clock_tree_renamed: no cell of the tree builder in $::env(CASE_INPUT)"
}
set index 0
foreach inst $cells {
  if {![$inst rename ctstree_$index]} {
    error "clock_tree_renamed: [$inst getName] cannot take the name ctstree_$index"
  }
  incr index
}

odb::dbStringProperty_create $block generator "tests/cases/clock_tree_renamed.tcl"
write_db $::env(CASE_OUTPUT)
puts "clock_tree_renamed: $index tree cells renamed ctstree_0 to ctstree_[expr {$index - 1}]"
