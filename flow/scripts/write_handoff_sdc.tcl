# ============================================================================
# write_handoff_sdc.tcl : resolved constraints of one mode and corner
# ============================================================================

# Sign-off reads the kit's sequential Liberty with the condition taken off
# the clock gates' CLK to GCLK arc. With scan_en at 1 the kit's own arc moves
# the mean clock arrival, and the reference register with it, so the session
# reads the copies that sign-off left beside the parasitics.
set corner $::env(CORNERS)
define_corners $corner
set replaced 0
foreach library $::env([string toupper $corner]_LIB_FILES) {
  set copy $::env(HANDOFF_LIBERTY)[regsub {\.gz$} $library {}]
  if {[file exists $copy]} {
    set library $copy
    incr replaced
  }
  read_liberty -corner $corner $library
}
if {$replaced == 0} {
  error "write_handoff_sdc: no Liberty of sign-off's in $::env(HANDOFF_LIBERTY)"
}

read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

# The source SDC hangs each port budget on the register nearest the mean
# clock arrival of the built tree, measured here on this corner's parasitics.
# The view is the sign-off one, so the driving cell stays in.
unset -nocomplain ::env(ESCH_VIEW)
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SOURCE_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# write_sdc gives no units and writes in the session's own, which the kit's
# Liberty set to ps and fF. They are stated at the head of the file.
if {abs([sta::time_ui_sta 1] - 1e-12) > 1e-18 || abs([sta::capacitance_ui_sta 1] - 1e-15) > 1e-21} {
  error "write_handoff_sdc: the session's units are not ps and fF"
}
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_SDC)
set file [open $::env(HANDOFF_SDC)]
set constraints [read $file]
close $file
set file [open $::env(HANDOFF_SDC) w]
puts $file "set_units -time ps -capacitance fF"
puts -nonewline $file $constraints
close $file

foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts "write_handoff_sdc: [[ord::get_db_block] getName] $::env(HANDOFF_MODE) $corner $clock reference $pin"
}
