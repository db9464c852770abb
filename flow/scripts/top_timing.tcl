# ============================================================================
# top_timing.tcl : setup and hold slack of each clock on a database
# ============================================================================

# Run through the flow's make target 'run' with CORNERS set to one corner,
# TIMING_DATABASE to the database and ESCH_MODE to the mode to time.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_DATABASE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner $::env(CORNERS)
foreach clock {clk_core clk_fabric clk_apb} {
  foreach side {max min} {
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $clock -sort_by_slack -path_delay $side \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set slack [$path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst eq ""} {
      puts [format "top_timing: %-6s %-10s %-5s no paths" $corner $clock [expr {$side eq "max" ? "setup" : "hold"}]]
      continue
    }
    puts [format "top_timing: %-6s %-10s %-5s WNS %8.1f ps  TNS %10.1f ps  %5d failing endpoints" \
      $corner $clock [expr {$side eq "max" ? "setup" : "hold"}] \
      [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing]
  }
}
