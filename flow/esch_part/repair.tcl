# ============================================================================
# repair.tcl : setup repair after buffering, before legalization
# ============================================================================

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

report_tns
report_wns

global_connect
