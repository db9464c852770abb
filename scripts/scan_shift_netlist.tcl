# ============================================================================
# scan_shift_netlist.tcl : logical netlist of a placed or routed database
# ============================================================================

read_db $::env(SCAN_SHIFT_ODB)

# optional edit of the database, for the broken-chain case
if {[info exists ::env(SCAN_SHIFT_EDIT)] && $::env(SCAN_SHIFT_EDIT) ne ""} {
  source $::env(SCAN_SHIFT_EDIT)
}

# taps, fillers and decaps have no function
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isFiller] || [regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} [$master getType]]
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(SCAN_SHIFT_NETLIST)
puts "scan_shift_netlist: [llength $physical] physical masters left out"
