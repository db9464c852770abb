# ============================================================================
# flat_timing.tcl : flat timing of the top across its partitions
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set repo                  [file normalize [file join [file dirname [info script]] ..]]
set top                   esch_top
set part                  esch_part
set session               [setting FLAT_SESSION         flat]
set corner                [setting FLAT_CORNER]
set mode                  [setting SIGNOFF_MODE]
set parasitics            [setting FLAT_PARASITICS      spef]
set clocking              [setting FLAT_CLOCKS          propagated]
set top_netlist           [setting FLAT_TOP_NETLIST     $repo/build/signoff/$top/layout/final.v]
set part_netlist          [setting FLAT_PART_NETLIST    $repo/build/signoff/$part/layout/final.v]
set top_spef              [setting FLAT_TOP_SPEF        $repo/build/signoff/$top/parasitics/%.spef]
set part_spef             [setting FLAT_PART_SPEF       $repo/build/signoff/$part/parasitics/%.spef]
set part_views            [setting FLAT_PART_VIEWS      $repo/build/$part/abstract]
set view_paths            [setting FLAT_VIEW_PATHS]
set compare_count         [setting FLAT_COMPARE_COUNT   100]
set sdc_file              [setting FLAT_SDC             $repo/constraints/$top.sdc]
set unannotated_limit_pct [setting FLAT_UNANNOTATED_PCT 0.5]
set references            [setting FLAT_REFERENCES      top]
set clocks                {clk_core clk_fabric clk_apb}

# ----------------------------------------------------------------------------
# Items and verdict
# ----------------------------------------------------------------------------

set failures 0

proc item {text {status ""}} {
  if {$status eq "FAIL"} {
    incr ::failures
  }
  if {$status ne ""} {
    append text ": $status"
  }
  puts "flat_timing: $text"
}

proc stop {text} {
  item $text FAIL
  puts "flat_timing: FAIL"
  exit 1
}

proc verdict {} {
  if {$::failures} {
    puts "flat_timing: FAIL ($::failures items)"
    exit 1
  }
  puts "flat_timing: PASS"
  exit 0
}

proc require_file {what path} {
  if {![file readable $path]} {
    stop "$what: missing file $path"
  }
}

# Sign-off names its SPEF files by the kit's corner, for which % stands in
# a SPEF path.
set corner_tags {slow SS fast FF typical TT}
if {![dict exists $corner_tags $corner]} {
  stop "corner: FLAT_CORNER must be slow, fast or typical, not '$corner'"
}
set tag [dict get $corner_tags $corner]
if {$session ni {flat view}} {
  stop "session: FLAT_SESSION must be flat or view, not '$session'"
}
set top_spef  [string map [list % $tag] $top_spef]
set part_spef [string map [list % $tag] $part_spef]
if {$mode ni {func shift}} {
  stop "mode: SIGNOFF_MODE must be func or shift, not '$mode'"
}
if {$parasitics ni {spef none}} {
  stop "parasitics: FLAT_PARASITICS must be spef or none, not '$parasitics'"
}
if {$clocking ni {propagated ideal}} {
  stop "clocks: FLAT_CLOCKS must be propagated or ideal, not '$clocking'"
}
if {$references ni {top all}} {
  stop "constraints: FLAT_REFERENCES must be top or all, not '$references'"
}
item "session: $session, corner $corner, mode $mode, parasitics $parasitics, clocks $clocking"

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The kit's SIMPLE files give some output ports timing groups, which
# OpenSTA skips with one warning (1212) each.
suppress_msg 1212

set library_dir [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7 lib NLDM]
foreach vt {LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $library_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib*]
    if {[llength $found] != 1} {
      stop "liberty: expected one $family $vt $tag file in $library_dir, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}

# The SRAMs have a typical view only, which the SDC derates.
foreach macro {fakeregfile_64x64 fakeram_256x128} {
  require_file liberty $library_dir/$macro.lib
  read_liberty $library_dir/$macro.lib
}

# A view session times each partition as the cell of its view for the
# corner, as the top's sign-off does.
if {$session eq "view"} {
  set view_file $part_views/${part}_$corner.lib
  require_file "$part view" $view_file
  read_liberty $view_file
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Flat, the partition module comes from its own netlist, read last so that
# it replaces any stub of it in the top's. Its Liberty view is not read, so
# each copy is timed cell by cell.
require_file "$top netlist" $top_netlist
read_verilog $top_netlist
if {$session eq "flat"} {
  require_file "$part netlist" $part_netlist
  read_verilog $part_netlist
}
if {![link_design $top]} {
  stop "link: $top did not link"
}

set instances {}
foreach instance [get_cells -quiet *] {
  if {[get_property $instance ref_name] eq $part} {
    lappend instances [get_full_name $instance]
  }
}
if {![llength $instances]} {
  stop "link: $top has no instance of $part"
}
foreach name $instances {
  set hierarchical [get_property [get_cells $name] is_hierarchical]
  if {$session eq "flat" && !$hierarchical} {
    stop "link: $name is not defined by the $part netlist"
  }
  if {$session eq "view" && ($hierarchical || [[get_cells $name] liberty_cell] eq "NULL")} {
    stop "link: $name is not the cell of the $part view"
  }
}
item "link: $part instances [join [lsort $instances] {, }]"

# A pin or cell belongs to the partition instance whose name leads its own.
proc region {object} {
  set name [get_full_name $object]
  foreach instance $::instances {
    if {[string first "$instance/" $name] == 0} {
      return $instance
    }
  }
  return top
}

# A leaf without a Liberty cell is a black box of the linker, unless it has
# no connection at all (taps and fillers in a layout netlist).
set unlinked {}
set leaves [dict create top 0]
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} {
    continue
  }
  dict incr leaves [region $instance]
  if {[$instance liberty_cell] ne "NULL"} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $instance]]} {
    lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
if {[llength $unlinked]} {
  item "link: [llength $unlinked] unlinked instances, first [join [lrange $unlinked 0 4] {, }]" FAIL
} else {
  item "link: [tcl::mathop::+ {*}[dict values $leaves]] leaf instances, none unlinked" PASS
}
foreach name $instances {
  if {$session eq "flat" && ![dict exists $leaves $name]} {
    item "link: $name holds no cell" FAIL
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# report_parasitic_annotation counts drivers; read before any SPEF it gives
# the total.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers.\n((?: \S+\n)*)} $text -> count names] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    stop "parasitics: unreadable annotation report: [string range $text 0 200]"
  }
  return [list $count $partial [regexp -all -inline {\S+} $names]]
}

# A driver whose net has no load (a clock tree's dummy load cells, unused
# SRAM outputs) needs no parasitics and is left out of the count.
proc has_load {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    return 1
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] ne "output"} {
      return 1
    }
  }
  return [llength [get_ports -quiet -of_objects $net]]
}

# A SPEF of another netlist warns of every name it misses, hundreds of
# thousands of lines. The first ten are kept, and the annotation count
# below judges the rest.
proc read_parasitics {args} {
  sta::redirect_string_begin
  set status [catch {read_spef {*}$args} message]
  set lines [split [string trimright [sta::redirect_string_end] \n] \n]
  if {[llength $lines]} {
    puts [join [lrange $lines 0 9] \n]
  }
  if {[llength $lines] > 10} {
    puts "([llength $lines] lines from read_spef $args, the first ten shown)"
  }
  if {$status} {
    stop "parasitics: read_spef $args: $message"
  }
}

# The top's SPEF is read first. Each partition's read then joins its side of
# a boundary net to the top's; read the other way round, the top's replaces
# the partition's side and those drivers show as partly unannotated.
if {$parasitics eq "spef"} {
  set drivers [lindex [unannotated_drivers] 0]
  require_file "$top spef" $top_spef
  read_parasitics $top_spef
  if {$session eq "flat"} {
    require_file "$part spef" $part_spef
    foreach name $instances {
      read_parasitics -path $name $part_spef
    }
  }
  lassign [unannotated_drivers] count partial names
  set unannotated {}
  foreach name $names {
    if {[has_load $name]} {
      lappend unannotated $name
    }
  }
  set share [expr {$drivers ? 100.0 * ([llength $unannotated] + $partial) / $drivers : 100.0}]
  set text [format "parasitics: %d of %d loaded drivers unannotated, %d partly, %d without load (%.2f%%, limit %s%%)" \
    [llength $unannotated] $drivers $partial [expr {$count - [llength $unannotated]}] $share $unannotated_limit_pct]
  if {$share <= $unannotated_limit_pct} {
    item $text PASS
  } else {
    item "$text, first [join [lrange $unannotated 0 4] {, }]" FAIL
  }
} else {
  item "parasitics: none read (FLAT_PARASITICS=none), so every figure leaves out wire delay" FAIL
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The top's port budgets count from the mean clock arrival at the top's own
# registers, as in its sign-off, where each partition is a view with none.
# Flat, the SDC would also average the partitions' registers and take one of
# them (behind the partition's tree and clock gates) as the reference, so the
# clock is stopped at each partition's clock pin while the SDC is read.
# OpenSTA counts a view's clock pin as a register, as its check arcs end
# there, so a view session stops the clock at that pin itself.
set ::env(SIGNOFF_MODE) $mode
if {$clocking eq "propagated"} {
  set ::clock_tree_built 1
}
set part_clock_pins {}
foreach name $instances {
  if {![llength [get_pins -quiet $name/clk_core]]} {
    stop "constraints: $name has no pin clk_core"
  }
  if {$session eq "view"} {
    lappend part_clock_pins [get_pins $name/clk_core]
    continue
  }
  foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $name/clk_core]] {
    if {![get_property $leaf is_hierarchical] && [region $leaf] eq $name
        && [get_property $leaf direction] eq "input"} {
      lappend part_clock_pins $leaf
    }
  }
}
if {![llength $part_clock_pins]} {
  stop "constraints: no cell inside a partition on its clock port's net"
}
# FLAT_REFERENCES=all leaves the partitions' registers in, as a bad input.
if {$references eq "top"} {
  set_disable_timing $part_clock_pins
}
require_file constraints $sdc_file
if {[catch {read_sdc $sdc_file} message]} {
  stop "constraints: $sdc_file: $message"
}
if {$references eq "top"} {
  unset_disable_timing $part_clock_pins
}
foreach clock $clocks {
  foreach {key pin} [array get ::clock_arrival::chosen $clock,*] {
    item "constraints: $clock budgets count from [get_full_name $pin]" \
      [expr {[region $pin] eq "top" ? "PASS" : "FAIL"}]
  }
}
if {$clocking eq "propagated"} {
  set_propagated_clock [all_clocks]
} else {
  item "clocks: ideal (FLAT_CLOCKS=ideal), so no skew between the levels is seen" FAIL
}
foreach clock $clocks {
  if {![llength [get_clocks -quiet $clock]]} {
    item "constraints: clock $clock missing" FAIL
  }
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

proc startpoint_region {path_end} {
  return [region [get_property $path_end startpoint]]
}

proc endpoint_region {path_end} {
  return [region [get_property $path_end endpoint]]
}

# true when every data pin of the path lies in the partition named; the
# pins run from the endpoint back to the clock's source
proc stays_in {path_end instance} {
  set pins [[$path_end path] pins]
  set start [lsearch -exact $pins [get_property $path_end startpoint]]
  if {$start < 0} {
    set start end
  }
  foreach pin [lrange $pins 0 $start] {
    if {[region $pin] ne $instance} {
      return 0
    }
  }
  return 1
}

set boundary_inputs  {}
set boundary_outputs {}
foreach name $instances {
  foreach pin [get_pins $name/*] {
    switch [get_property $pin direction] {
      input   { lappend boundary_inputs $pin }
      output  { lappend boundary_outputs $pin }
      default { lappend boundary_inputs $pin; lappend boundary_outputs $pin }
    }
  }
}

set top_starts  [all_inputs -no_clocks]
set part_starts {}
foreach pin [all_registers -clock_pins] {
  if {[region $pin] eq "top"} {
    lappend top_starts $pin
  } else {
    lappend part_starts $pin
  }
}

# ----------------------------------------------------------------------------
# Interface paths of the views
# ----------------------------------------------------------------------------

# The view session lists the worst paths of each check between a top
# register and a partition pin, and ends there. The flat session times the
# same paths further below. A view slack above the flat slack of its path
# by more than the tolerance, which covers rounding only, fails.
set tolerance 0.5

proc slack_ps {path_end} {
  return [expr {[$path_end slack] * 1e12}]
}

proc register_name {pin} {
  return [get_full_name [get_cells -of_objects $pin]]
}

if {$session eq "view"} {
  set top_registers {}
  set top_data_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[region $pin] eq "top"} {
      lappend top_registers $pin
    }
  }
  foreach pin [all_registers -data_pins] {
    if {[region $pin] eq "top"} {
      lappend top_data_pins $pin
    }
  }
  set view_inputs {}
  foreach pin $boundary_inputs {
    if {[get_name $pin] ne "clk_core"} {
      lappend view_inputs $pin
    }
  }

  set listed {}
  foreach check {setup hold} side {max min} {
    # each input's worst path from a top register
    set found {}
    foreach path_end [find_timing_paths -path_delay $side -from $top_registers -to $view_inputs \
                        -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
      lappend found [list [slack_ps $path_end] in [get_full_name [get_property $path_end endpoint]] \
                       [register_name [get_property $path_end startpoint]]]
    }

    # Each output's worst path to a top register takes a search of its own.
    # The output pin's slack bounds that path's from below, so the outputs
    # are searched in that order until none can enter the list.
    set bounds {}
    foreach pin $boundary_outputs {
      set bound [get_property $pin slack_$side]
      if {[string is double -strict $bound]} {
        lappend bounds [list [expr {[sta::time_ui_sta $bound] * 1e12}] $pin]
      }
    }
    foreach bound [lsort -real -index 0 $bounds] {
      lassign $bound lowest pin
      if {[llength $found] >= $compare_count} {
        set found [lrange [lsort -real -index 0 $found] 0 [expr {$compare_count - 1}]]
        if {$lowest > [lindex $found end 0]} {
          break
        }
      }
      set ends [find_timing_paths -path_delay $side -from $pin -to $top_data_pins \
                  -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {[llength $ends]} {
        set path_end [lindex $ends 0]
        lappend found [list [slack_ps $path_end] out [get_full_name $pin] \
                         [get_full_name [get_property $path_end endpoint]]]
      }
    }
    set found [lrange [lsort -real -index 0 $found] 0 [expr {$compare_count - 1}]]
    dict set listed $check $found

    set inputs [llength [lsearch -all -exact -index 1 $found in]]
    set text [format "%-7s %-5s %-5s interface paths: %d listed, %d in and %d out" \
                $corner $mode $check [llength $found] $inputs [expr {[llength $found] - $inputs}]]
    if {[llength $found] == $compare_count} {
      item [format "%s, slack %.1f to %.1f ps" $text [lindex $found 0 0] [lindex $found end 0]] PASS
    } else {
      item "$text, short of $compare_count" FAIL
    }
  }

  # one path a line: check, direction, partition pin, top register (its
  # instance for an input, its data pin for an output), view slack in ps
  if {$view_paths eq ""} {
    stop "compare: FLAT_VIEW_PATHS names no file for the path list"
  }
  set file [open $view_paths.tmp w]
  puts $file [list $corner $mode $compare_count]
  dict for {check found} $listed {
    foreach path $found {
      lassign $path slack direction pin register
      puts $file [list $check $direction $pin $register [format %.3f $slack]]
    }
  }
  puts $file end
  close $file
  file rename -force $view_paths.tmp $view_paths
  item "compare: path list in $view_paths"
  verdict
}

# ----------------------------------------------------------------------------
# Slack by clock
# ----------------------------------------------------------------------------

proc endpoint_clock {path_end} {
  set clock [get_property $path_end endpoint_clock]
  if {$clock eq "" || $clock eq "NULL"} {
    return unclocked
  }
  return [get_name $clock]
}

# OpenSTA keeps times in seconds
proc ps {time} {
  return [format %.1f [expr {$time * 1e12}]]
}

# ends of each endpoint's worst path, worst first
proc worst_ends {side args} {
  return [find_timing_paths -path_delay $side -sort_by_slack \
            -group_path_count 1000000 -endpoint_path_count 1 {*}$args]
}

# Path ends live only until the next search, so what is kept of one is
# taken at once: its slack, ends and full report.
proc keep {path_end} {
  sta::redirect_string_begin
  sta::report_path_end $path_end
  set report [sta::redirect_string_end]
  return [dict create \
    text "[ps [$path_end slack]] ps from [get_full_name [get_property $path_end startpoint]] to [get_full_name [get_property $path_end endpoint]]" \
    report $report]
}

set crossing_found {}
set worst_reports {}
foreach check {setup hold} side {max min} {
  set ends [worst_ends $side]

  # totals for each capture clock, and for endpoints of no clock
  set summary {}
  set worst_paths {}
  foreach clock $clocks {
    dict set summary $clock [list "" 0.0 0]
  }
  foreach path_end $ends {
    set clock [endpoint_clock $path_end]
    if {![dict exists $summary $clock]} {
      dict set summary $clock [list "" 0.0 0]
    }
    if {![dict exists $worst_paths $clock]} {
      dict set worst_paths $clock [keep $path_end]
    }
    lassign [dict get $summary $clock] worst total failing
    set slack [$path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    dict set summary $clock [list $worst $total $failing]
  }

  # worst path of each kind; a crossing is named by the -through query
  # that can only match it, so a worse path elsewhere cannot hide it
  set kinds [dict create]
  foreach {kind starts throughs} [list \
      top->partition       $top_starts  [list $boundary_inputs] \
      partition->top       $part_starts [list $boundary_outputs] \
      partition->partition $part_starts [list $boundary_outputs $boundary_inputs]] {
    set through_args {}
    foreach pins $throughs {
      lappend through_args -through $pins
    }
    foreach path_end [worst_ends $side -from $starts {*}$through_args] {
      set clock [endpoint_clock $path_end]
      if {$kind eq "top->partition" && [endpoint_region $path_end] eq "top"} {
        continue
      }
      if {$kind eq "partition->top" && [endpoint_region $path_end] ne "top"} {
        continue
      }
      if {![dict exists $kinds $clock $kind]} {
        dict set kinds $clock $kind [keep $path_end]
      }
    }
  }

  # Inside a partition: the worst path from a partition register is taken
  # for each endpoint, so an endpoint whose worst path crosses the top (the
  # take registers) shows here only through its other endpoints' paths.
  foreach path_end [worst_ends $side -from $part_starts] {
    set clock [endpoint_clock $path_end]
    if {[dict exists $kinds $clock inside]} {
      continue
    }
    set instance [startpoint_region $path_end]
    if {[endpoint_region $path_end] eq $instance && [stays_in $path_end $instance]} {
      dict set kinds $clock inside [keep $path_end]
    }
  }

  foreach clock [dict keys $summary] {
    lassign [dict get $summary $clock] worst total failing
    if {$worst eq ""} {
      item [format "%-7s %-5s %-10s %-5s no timed endpoint" $corner $mode $clock $check] FAIL
      continue
    }
    item [format "%-7s %-5s %-10s %-5s WNS %8s ps  TNS %10s ps  %5d failing endpoints" \
            $corner $mode $clock $check [ps $worst] [ps $total] $failing] \
      [expr {$worst >= 0 ? "PASS" : "FAIL"}]
    lappend worst_reports "$clock $check worst" [dict get $worst_paths $clock report]
    if {![dict exists $kinds $clock]} {
      item [format "%-7s %-5s %-10s %-5s %-21s no path" $corner $mode $clock $check partitions]
      continue
    }
    foreach kind {top->partition partition->top partition->partition inside} {
      if {![dict exists $kinds $clock $kind]} {
        item [format "%-7s %-5s %-10s %-5s %-21s no path" $corner $mode $clock $check $kind]
        continue
      }
      set kept [dict get $kinds $clock $kind]
      item [format "%-7s %-5s %-10s %-5s %-21s %s" $corner $mode $clock $check $kind [dict get $kept text]]
      lappend worst_reports "$clock $check $kind" [dict get $kept report]
      if {$kind ne "inside"} {
        dict set crossing_found $kind 1
      }
    }
  }
}

# A hierarchy that links but carries no path across its boundary was read
# wrongly (a partition's ports left unconnected, for example).
foreach kind {top->partition partition->top partition->partition} {
  if {![dict exists $crossing_found $kind]} {
    item "crossings: no $kind path in any clock" FAIL
  }
}

# ----------------------------------------------------------------------------
# Interface paths against the views
# ----------------------------------------------------------------------------

# A list written by a view session of this corner and mode, whole and
# readable, or nothing.
proc read_view_paths {path} {
  if {$path eq "" || ![file readable $path]} {
    item "compare: no path list of a view session (FLAT_VIEW_PATHS '$path')" FAIL
    return {}
  }
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  if {[lindex $lines 0] ne [list $::corner $::mode $::compare_count] || [lindex $lines end] ne "end"} {
    item "compare: $path is not a whole list for $::corner $::mode of $::compare_count paths" FAIL
    return {}
  }
  set paths {}
  foreach line [lrange $lines 1 end-1] {
    if {[catch {llength $line} count] || $count != 5 || [lindex $line 0] ni {setup hold}
        || [lindex $line 1] ni {in out} || ![string is double -strict [lindex $line 4]]} {
      item "compare: unreadable line in $path: $line" FAIL
      return {}
    }
    dict lappend paths [lindex $line 0] [lrange $line 1 end]
  }
  return $paths
}

# Leaf pins inside the partition on the net of one of its pins: the loads
# of an input, the driver of an output.
proc boundary_leaves {pin_name direction} {
  set instance [lindex [split $pin_name /] 0]
  set wanted [expr {$direction eq "in" ? "input" : "output"}]
  set leaves {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $pin_name]] {
    if {![get_property $pin is_hierarchical] && [region $pin] eq $instance
        && [get_property $pin direction] eq $wanted} {
      lappend leaves $pin
    }
  }
  return $leaves
}

# Worst flat path of a listed path: from the same top register through the
# partition's leaf pins on the pin's net to any endpoint inside (in), or from
# any start inside through them to the same top register (out). Each takes
# a search of its own, about a second at the full top, because OpenSTA
# drops the -through of a group_path and so cannot time them all at once.
# Returns {slack other_end} or {"" reason}.
proc flat_worst {side direction pin register} {
  set leaves [boundary_leaves $pin $direction]
  if {![llength $leaves]} {
    return [list "" "no cell inside on the net of $pin"]
  }
  if {$direction eq "in"} {
    set start [get_cells -quiet $register]
    if {[llength $start] != 1} {
      return [list "" "no $register in the flat netlist"]
    }
    set ends [find_timing_paths -path_delay $side -from $start -through $leaves \
                -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  } else {
    set end [get_pins -quiet $register]
    if {[llength $end] != 1} {
      return [list "" "no $register in the flat netlist"]
    }
    set ends [find_timing_paths -path_delay $side -through $leaves -to $end \
                -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  }
  if {![llength $ends]} {
    return [list "" "no flat path through this pin [expr {$direction eq "in" ? "from" : "to"}] $register"]
  }
  set path_end [lindex $ends 0]
  if {$direction eq "in"} {
    return [list [slack_ps $path_end] [get_full_name [get_property $path_end endpoint]]]
  }
  return [list [slack_ps $path_end] [register_name [get_property $path_end startpoint]]]
}

set view_list [read_view_paths $view_paths]
set totals [list 0 0 0 ""]
foreach check {setup hold} side {max min} {
  if {![dict exists $view_list $check]} {
    item [format "%-7s %-5s %-5s interface paths: none listed" $corner $mode $check] FAIL
    continue
  }
  set paths [dict get $view_list $check]
  set started [clock seconds]
  set compared 0
  set unmatched 0
  set optimistic 0
  set largest ""
  foreach path $paths {
    lassign $path direction pin register view
    set text [format "%-7s %-5s %-5s %-3s %-24s view %7.1f" $corner $mode $check $direction $pin $view]
    lassign [flat_worst $side $direction $pin $register] slack other
    if {$slack eq ""} {
      item "$text ps, $other" FAIL
      incr unmatched
      continue
    }
    set difference [expr {$view - $slack}]
    incr compared
    if {$largest eq "" || $difference > $largest} {
      set largest $difference
    }
    if {$direction eq "in"} {
      set ends "from $register to $other"
    } else {
      set ends "from $other to $register"
    }
    set text [format "%s  flat %7.1f  view-flat %6.1f ps  %s" $text $slack $difference $ends]
    if {$difference > $tolerance} {
      incr optimistic
      item $text FAIL
    } else {
      item $text PASS
    }
  }
  set text [format "%-7s %-5s %-5s interface paths: %d compared, %d without a flat path, %d optimistic" \
              $corner $mode $check $compared $unmatched $optimistic]
  if {$largest ne ""} {
    append text [format ", view-flat at most %.1f ps (tolerance %.1f ps)" $largest $tolerance]
  }
  append text ", [expr {[clock seconds] - $started}] s"
  item $text [expr {$compared && !$unmatched && !$optimistic ? "PASS" : "FAIL"}]
  lassign $totals all_compared all_unmatched all_optimistic all_largest
  if {$largest ne "" && ($all_largest eq "" || $largest > $all_largest)} {
    set all_largest $largest
  }
  set totals [list [expr {$all_compared + $compared}] [expr {$all_unmatched + $unmatched}] \
                [expr {$all_optimistic + $optimistic}] $all_largest]
}
lassign $totals compared unmatched optimistic largest
set text [format "%-7s %-5s interface paths: %d compared, %d without a flat path, %d optimistic" \
            $corner $mode $compared $unmatched $optimistic]
if {$largest ne ""} {
  append text [format ", view-flat at most %.1f ps" $largest]
}
item $text [expr {$compared == 2 * $compare_count && !$unmatched && !$optimistic ? "PASS" : "FAIL"}]

# ----------------------------------------------------------------------------
# Path reports
# ----------------------------------------------------------------------------

foreach {title report} $worst_reports {
  puts "\n==== $corner $mode $title"
  puts $report
}
puts ""

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

verdict
