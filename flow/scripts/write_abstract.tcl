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
# the time it is read, so the parasitics are read first, as in eco.tcl.
# The stage that wrote the database says whether it has a tree, and the
# trace below holds the database to it.
set ::env(ESCH_VIEW) 1
set stage  $::env(ABSTRACT_STAGE)
if {$stage ni {place cts eco}} {
  error "write_abstract: unknown stage '$stage'"
}
set routed [expr {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""}]
set tree   [expr {$stage ne "place"}]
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
set_clock_latency -source 0 [all_clocks]

# clock trees traced from the ports
source $::env(ESCH_SCRIPTS)/trace_clock_tree.tcl
set clock_ports [esch_clock_ports write_abstract]
set trace [esch_clock_trace [ord::get_db_block] $clock_ports]
foreach port $clock_ports {
  if {![dict exists $trace ports $port]} {
    error "write_abstract: clock port $port is not in the database"
  }
  set buffers   [dict get $trace ports $port buffers]
  set registers [dict get $trace ports $port registers]
  if {$tree && $registers && !$buffers} {
    error "write_abstract: no clock tree from $port on the $stage database, whose nets reach $registers register clock pins"
  }
  if {!$tree && $buffers} {
    error "write_abstract: the $stage database has a clock tree from $port ($buffers buffers and inverters)"
  }
  puts [format "write_abstract: %s tree %s: %d buffers and inverters, %d register clock pins, %s clocks" \
    $stage $port $buffers $registers [expr {$tree ? "propagated" : "ideal"}]]
}

set corner $::env(CORNERS)
set design $::env(DESIGN_NAME)
file mkdir $::env(ABSTRACT_DIR)
set view $::env(ABSTRACT_DIR)/${design}_$corner.lib

# Mean late clock arrival of the registers from the pin, which the top's
# tree is balanced to (its clock-tree hook reads the slow corner's). Ideal
# clocks have none. Their registers' arrival property holds data arrivals
# instead (a mean of 872.7 ps on the placed partition, about 1,035 ps on
# registers behind clock gates), so it is not read.
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master] || [string match fake* $master]} {
    continue
  }
  set arrival [expr {$tree ? [get_property $pin arrival_max_rise] : 0.0}]
  if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
    lappend arrivals $arrival
  }
}
if {![llength $arrivals]} {
  error "write_abstract: no register clock pin has an arrival"
}
set insertion [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set stream [open $::env(ABSTRACT_DIR)/${design}_$corner.insertion w]
puts $stream [format %.1f $insertion]
close $stream
puts [format "write_abstract: %s %s, registers' mean clock arrival %.1f ps over %d registers" \
  $design $corner $insertion [llength $arrivals]]

# ----------------------------------------------------------------------------
# Check arcs with the block's derates
# ----------------------------------------------------------------------------

# write_timing_model ignores every set_timing_derate. At the top,
# set_timing_derate -cell_delay then scales a view's delay arcs as it scales
# any cell, which stands for the block's own derate on them, but never its
# setup and hold arcs (those follow -cell_check, which the top leaves at 1).
# Each check arc is therefore raised by what the block's derates add to it:
# late data and early clock for setup, the other way round for hold. The
# model's arc is data delay from the pin, less the capture clock's latency,
# plus the register's margin.
proc check_arc {port edge side} {
  set ends [find_timing_paths -path_delay $side -${edge}_from $port \
              -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return ""
  }
  set end [lindex $ends 0]
  set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
  if {$side eq "max"} {
    return [expr {$data - [$end target_clk_delay] + [$end margin]}]
  }
  return [expr {[$end target_clk_delay] - $data + [$end margin]}]
}

proc check_arcs {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set arcs {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in $clock_ports} {
      continue
    }
    foreach edge {rise fall} {
      foreach side {max min} {
        set arc [check_arc $port $edge $side]
        if {$arc ne ""} {
          dict set arcs [get_full_name $port] $edge $side $arc
        }
      }
    }
  }
  return $arcs
}

# A partition's views are written at the slew that the top must keep at its
# input pins (view_input_slew in its SDC). A faster edge makes its hold
# paths shorter, so the hold arcs take the block's derated paths at a slew
# of 0 instead.
set input_slew [expr {[info exists ::view_input_slew] ? $::view_input_slew : ""}]
set derated_arcs [check_arcs]
if {$input_slew ne ""} {
  set_input_transition 0 [all_inputs -no_clocks]
  dict for {port edges} [check_arcs] {
    dict for {edge sides} $edges {
      if {[dict exists $sides min]} {
        dict set derated_arcs $port $edge min [dict get $sides min]
      }
    }
  }
  set_input_transition $input_slew [all_inputs -no_clocks]
}
unset_timing_derate
set plain_arcs [check_arcs]

write_timing_model -library_name ${design}_$corner -cell_name $design $view

# ----------------------------------------------------------------------------
# Raise the check arcs
# ----------------------------------------------------------------------------

proc read_lines {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  return $lines
}

set lines [read_lines $view]
if {![regexp {time_unit\s*:\s*"1ps"} [join $lines \n]]} {
  error "write_abstract: $view is not in ps"
}
set pin ""
set side ""
set edge ""
set raised 0
set largest 0.0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    set side ""
  } elseif {[regexp {^\s*timing\s*\(} $line]} {
    set side ""
  } elseif {[regexp {timing_type\s*:\s*"?(setup|hold)_rising} $line -> check]} {
    set side [expr {$check eq "setup" ? "max" : "min"}]
  } elseif {[regexp {timing_type\s*:\s*"?(setup|hold|recovery|removal)_falling} $line]} {
    error "write_abstract: $pin has a falling-edge check, which this script does not raise"
  } elseif {[regexp {^\s*(rise|fall)_constraint\s*\(} $line -> edge]} {
  } elseif {$side ne "" && [regexp {^(\s*values\s*\()(.*)(\)\s*;\s*)$} $line -> head body tail]} {
    if {![dict exists $derated_arcs $pin $edge $side] || ![dict exists $plain_arcs $pin $edge $side]} {
      error "write_abstract: no $edge $side path from $pin for its check arc"
    }
    set added [expr {1e12 * ([dict get $derated_arcs $pin $edge $side] - [dict get $plain_arcs $pin $edge $side])}]
    if {$added < 0} {
      error "write_abstract: the derates lower the $edge $side check of $pin by [format %.2f [expr {-$added}]] ps"
    }
    set values {}
    foreach value [regexp -all -inline {[-+0-9.eE]+} $body] {
      lappend values [format %.5f [expr {$value + $added}]]
    }
    lset lines $index "$head\"[join $values {,}]\"$tail"
    set largest [expr {max($largest, $added)}]
    incr raised
  }
}
if {!$raised} {
  error "write_abstract: $design has no check arc to raise"
}

# each data input carries the slew that its arcs were taken at
if {$input_slew ne ""} {
  set clock_pins {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_pins [get_full_name $source]
    }
  }
  set limited {}
  set pin ""
  foreach line $lines {
    lappend limited $line
    if {[regexp {^\s*(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      continue
    }
    if {[regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent] && [regsub {\[[0-9]+\]$} $pin ""] ni $clock_pins} {
      lappend limited "${indent}max_transition : $input_slew;"
    }
  }
  set lines $limited
}

set file [open $view w]
puts -nonewline $file [join $lines \n]
close $file

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$design.lef
}
puts [format "write_abstract: %s %s, %d check tables raised by the derates, at most %.1f ps" \
  $design $corner $raised $largest]
