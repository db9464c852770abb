# ============================================================================
# cts_pre.tcl : before the clock tree (PRE_CTS_TCL)
# ============================================================================

# Clock nets are routed on M5 and above: estimate them with M5's resistance
# (the platform's clock estimate is about 2.7 times that).
set_wire_rc -clock -layer M5

# The tree builder puts memory clock pins on a macro tree of their own, which
# clocks the memories well ahead of the registers that they talk to. Their
# clock pins are taken off the clock net here, and after the tree is built
# each memory gets a leaf buffer of its own (cts_post.tcl).
set ::esch_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set mterm [$iterm getMTerm]
    if {$net eq "NULL" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {![string match *clk* [$mterm getName]]} {
      continue
    }
    lappend ::esch_macro_clock_pins [list [$inst getName] [$mterm getName] [$net getName]]
    $iterm disconnect
  }
}
puts "cts_pre: [llength $::esch_macro_clock_pins] memory clock pins taken off the clock nets"
