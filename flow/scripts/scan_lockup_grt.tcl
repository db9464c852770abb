# ============================================================================
# scan_lockup_grt.tcl : lockup latches after the global-route stage's repair
# ============================================================================

# POST_GLOBAL_ROUTE_TCL of the partition (see scan_lockup.tcl): the
# repair on the global route can put more hold buffers on a shift path
# than the clock-tree stage left.
set ::env(LOCKUP_ROUTED) 1
source $::env(ESCH_SCRIPTS)/scan_lockup.tcl
