# ============================================================================
# vt_eco.tcl : threshold swaps on the routed database
# ============================================================================

# Run through the flow's make target 'run' with ECO_INPUT (the routed and
# filled database), ECO_SDC, ECO_MODES, ECO_SPEF_DIR and ECO_OUTPUT. An LVT cell and its
# SLVT twin share footprint and pins, so a swap changes no wire: setup
# misses and slew misses that the extracted layout still shows are mended
# without routing again. Each mode is read in turn and the swaps add up.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

# One corner a session, as sign-off times it, since the port budgets count
# from the mean clock arrival at that corner. Parasitics are sign-off's own,
# from its run on this layout.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "vt_eco: give one corner, not $corner"
}
proc read_parasitics {} {
  set file [dict get {slow SS fast FF typical TT} $::corner]
  set spef $::env(ECO_SPEF_DIR)/$file.spef
  if {![file exists $spef]} {
    error "vt_eco: no $spef"
  }
  read_spef $spef
}

set margin    $::env(ECO_SETUP_MARGIN)
set max_swaps 400
set swapped   [dict create]

# the SLVT twin of an LVT cell, or "" where there is none
proc faster {cell} {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_L $master]} {
    return ""
  }
  set twin [string range $master 0 end-1]SL
  if {[get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}

proc swap {cell reason} {
  set twin [faster $cell]
  if {$twin eq ""} {
    return 0
  }
  set name [get_full_name $cell]
  replace_cell $cell [lindex [get_lib_cells */$twin] 0]
  dict set ::swapped $name $reason
  return 1
}

proc report_state {mode when} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew  [sta::max_slew_violation_count]
  puts [format "vt_eco: %s %s %s: setup %.1f ps, hold %.1f ps, %d slew violations" \
    $::corner $mode $when $setup $hold $slew]
  return [list $setup $hold $slew]
}

# The SDC picks its reference registers from the arrivals at the time it is
# read, so the parasitics come first.
read_parasitics
foreach mode $::env(ECO_MODES) {
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  report_state $mode before

  # setup: the cells of each path below the margin, from its end backwards
  for {set round 0} {$round < 20 && [dict size $swapped] < $max_swaps} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max [sta::time_ui_sta $margin] \
                 -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      break
    }
    set count 0
    # the capturing register first (a shorter setup time), then the
    # path's cells from its end
    foreach path $paths {
      set cells [list [get_cells -of_objects [$path pin]]]
      foreach pin [lreverse [[$path path] pins]] {
        if {[get_property $pin direction] eq "output"} {
          lappend cells [get_cells -of_objects $pin]
        }
      }
      foreach cell $cells {
        if {[swap $cell setup]} {
          incr count
          break
        }
      }
    }
    if {$count == 0} {
      break
    }
  }

  # slew: the driver of each pin over its limit
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} {
      error "vt_eco: unparsed slew line: $line"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      swap [get_cells -of_objects $driver] slew
    }
  }
  report_state $mode after
}

foreach name [lsort [dict keys $swapped]] {
  puts "vt_eco: swapped $name ([dict get $swapped $name])"
}
puts "vt_eco: [dict size $swapped] cells swapped to SLVT"
write_db $::env(ECO_OUTPUT)
