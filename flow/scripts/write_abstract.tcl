# ============================================================================
# write_abstract.tcl : LEF and Liberty view of a block
# ============================================================================

# Run through the flow's make target 'run' with CORNERS set to the one corner
# of this session: with several corners loaded, every view would get the slow
# corner's clock-to-output.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ABSTRACT_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

# With ESCH_VIEW set the SDC sets no driving cell, whose delay would
# otherwise enter every arc. Once the tree is built, its insertion delay
# enters the arcs through propagated clocks.
# The SDC takes its port budgets from the mean register clock arrival at
# the time it is read, so the parasitics are read first, as in vt_eco.tcl.
set ::env(ESCH_VIEW) 1
set routed [expr {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""}]
set tree [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {$routed} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$tree} {
  set_propagated_clock [all_clocks]
}

# The top derates the block's arcs as it derates any cell, so the view is
# written without the block's own derates.
unset_timing_derate
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
set design $::env(DESIGN_NAME)
file mkdir $::env(ABSTRACT_DIR)

write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(ABSTRACT_DIR)/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$design.lef
}
puts "write_abstract: $design $corner"
