# ============================================================================
# clock_tree_removed.tcl : level without the buffers of the clk_core tree
# ============================================================================

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# Every buffer and inverter below clk_core is removed, and its loads move to
# the net that it hung from, up to the port's net or a clock gate's output.
# The clock gates stay, each with its own gated net as a root below it.
set roots   [list [[$block findBTerm clk_core] getNet]]
set removed 0
while {[llength $roots]} {
  set roots [lassign $roots root]
  while {1} {
    set buffers {}
    foreach iterm [$root getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        lappend buffers $inst
      }
    }
    if {![llength $buffers]} {
      break
    }
    foreach inst $buffers {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      incr removed
      if {$output eq "NULL"} {
        continue
      }
      foreach load [$output getITerms] {
        $load disconnect
        $load connect $root
      }
      odb::dbNet_destroy $output
    }
  }

  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend roots $gated
      }
    }
  }
}
if {!$removed} {
  error "clock_tree_removed: no buffer below clk_core in $::env(CASE_INPUT)"
}

odb::dbStringProperty_create $block generator "tests/cases/clock_tree_removed.tcl"
write_db $::env(CASE_OUTPUT)
puts "clock_tree_removed: $removed buffers and inverters removed below clk_core"
