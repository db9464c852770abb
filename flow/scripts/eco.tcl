# ============================================================================
# eco.tcl : sizing and buffering ECO on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# A check session takes one corner and one mode, as sign-off times them: the
# SDC takes its port budgets from the register nearest the mean clock
# arrival of the corners loaded. The repair session loads the corners whose
# checks failed, in the flow's mode, so that all their repairs are routed
# once, and keeps margins for the references that it picks across them.
set corners $::env(CORNERS)
set mode    $::env(ECO_MODE)
set repair  $::env(ECO_REPAIR)
set labels  {}
foreach corner $corners {
  lappend labels [dict get {slow SS fast FF typical TT} $corner]
}
set step "[join $labels +] $mode"

# ----------------------------------------------------------------------------
# Parasitics and constraints as sign-off reads them
# ----------------------------------------------------------------------------

# The SDC is read after the parasitics, so that it picks its reference
# registers on the extracted layout.
proc read_extracted {} {
  global corners labels
  foreach corner $corners label $labels {
    set spef $::env(ECO_SPEF)/$label.spef
    if {![file exists $spef]} {
      error "eco: no $spef"
    }
    if {[llength $corners] == 1} {
      read_spef $spef
      set ::env(SIGNOFF_CORNER) $label
      set ::env(SIGNOFF_ROLE)   $corner
    } else {
      read_spef -corner $corner $spef
    }
  }
}
read_extracted
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts "eco: $step reference $clock $pin"
}

proc state {when} {
  global step
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set state [dict create \
    setup $setup hold $hold \
    setup_ends [sta::endpoint_violation_count max] \
    hold_ends  [sta::endpoint_violation_count min] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
  puts [format "eco: %s %s: setup %.1f ps (%d endpoints), hold %.1f ps (%d endpoints), %d slew and %d capacitance violations" \
    $step $when $setup [dict get $state setup_ends] $hold [dict get $state hold_ends] \
    [dict get $state slew] [dict get $state capacitance]]
  foreach side {min max} name {hold setup} {
    foreach path [find_timing_paths -path_delay $side -slack_max -1e-6 \
                    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
      puts [format "eco: %s %s %s %.1f ps %s" $step $when $name \
        [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
    }
  }
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
      puts "eco: $step $when limit [string trim $line]"
    }
  }
  return $state
}

# ----------------------------------------------------------------------------
# Clock trees and registers on their branches
# ----------------------------------------------------------------------------

# The trees are traced from the clock ports of the SDC. A routed database
# without a tree on a clock that reaches registers cannot be repaired here.
source $::env(ESCH_SCRIPTS)/trace_clock_tree.tcl
set clock_ports [esch_clock_ports eco]
set trace [esch_clock_trace [ord::get_db_block] $clock_ports]
foreach port $clock_ports {
  if {![dict exists $trace ports $port]} {
    error "eco: clock port $port is not in the database"
  }
  set counts [dict get $trace ports $port]
  puts [format "eco: %s tree %s: %d buffers and inverters, %d clock gates, %d register clock pins" \
    $step $port [dict get $counts buffers] [dict get $counts gates] [dict get $counts registers]]
  if {[dict get $counts registers] && ![dict get $counts buffers]} {
    error "eco: no clock tree from $port, whose nets reach [dict get $counts registers] register clock pins"
  }
}

# A register whose clock net also feeds clock buffers hangs on a branch wire
# that the tree builder sized for buffers. One bus register of the rebuilt
# top drew 128 ps of clock slew at TT there, against the 60 ps that sign-off
# allows at a clock pin, which the kit's Liberty does not limit. Each such
# register moves to the nearest leaf buffer of the same tree, or, where
# none lies within 25 um, gets a leaf buffer of its own on its branch, since
# a long wire from a far leaf draws the same slew.
set strays [dict get $trace strays]
foreach entry $strays {
  set iterm [lindex $entry 0]
  puts "eco: $step before clock pin on a branch [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set before [state before]
if {!$repair} {
  set misses [expr {[dict get $before setup_ends] + [dict get $before hold_ends] \
                    + [dict get $before slew] + [dict get $before capacitance] + [llength $strays]}]
  # Hold is held to the specification's margin (at least +5 ps at every
  # corner), not only to zero: a database that meets hold by less fails the
  # check, and the repair session then works to ECO_HOLD_MARGIN.
  if {[info exists ::env(ECO_HOLD_TARGET)] && [dict get $before hold] < $::env(ECO_HOLD_TARGET)} {
    puts [format "eco: %s before: hold %.1f ps below the target of %s ps" \
      $step [dict get $before hold] $::env(ECO_HOLD_TARGET)]
    incr misses
  }
  puts "eco: $step: [expr {$misses ? "fails" : "clean"}]"
  exit
}

# the margins count as misses in the repair session
set setup_fail [expr {[dict get $before setup] < $::env(ECO_SETUP_MARGIN)}]
set hold_fail  [expr {[dict get $before hold] < $::env(ECO_HOLD_MARGIN)}]
set rule_fail  [expr {[dict get $before slew] + [dict get $before capacitance] > 0}]
if {!($setup_fail || $hold_fail || $rule_fail || [llength $strays])} {
  puts "eco: $step: nothing to repair"
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Pins and places of every net, to find the nets that the repair touches.
# A cell and its twins of other thresholds share one layout, so a threshold
# swap touches no wire.
proc footprint {inst} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} name
  return $name
}

proc net_terms {} {
  set terms [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]/[footprint $inst]/[$inst getLocation]/[$inst getOrient]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set terms [$net getName] [lsort $pins]
  }
  return $terms
}

proc masters {} {
  set found [dict create]
  foreach inst [$::block getInsts] {
    dict set found [$inst getName] [[$inst getMaster] getName]
  }
  return $found
}

remove_fillers

# The tree builder's non-default rules (double spacing) come off the clock
# nets before the repair is routed. The router, run again in a new session
# on the routed partition, kept 210 metal spacing markers between those
# nets and the rails from one pass to the next, though the flow's own route
# of the same nets had ended clean and the repair touched none of them
# (run r26). The wires keep the spacing that the rule gave them, which the
# default rule allows.
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "eco: $step: non-default rule taken off $cleared clock nets"

set terms_before   [net_terms]
set masters_before [masters]

# Nets that the repair touches take placement estimates, and every other net
# keeps its extracted parasitics. Global-route estimates fail here (RSZ-0074),
# since a session that reads a routed database holds no global route.
global_route -start_incremental
est::set_parasitics_src placement
set_dont_use $::env(DONT_USE_CELLS)

set stray_reach  25.0
set stray_leaves 0
foreach entry $strays {
  lassign $entry iterm domain
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance 0
  if {[dict exists $trace leaves $domain]} {
    foreach leaf [dict get $trace leaves $domain] {
      lassign [$leaf getLocation] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco: no leaf buffer below [lindex $domain 0] for $pin_name"
  }
  if {[ord::dbu_to_microns $best_distance] <= $stray_reach} {
    $iterm disconnect
    $iterm connect [esch_clock_output $best]
    puts [format "eco: %s: %s moved to %s, %.1f um away" $step $pin_name [$best getName] \
      [ord::dbu_to_microns $best_distance]]
    continue
  }

  # With no leaf within reach, a leaf buffer of the tree's kind is put at
  # the register on the branch that it hung on.
  incr stray_leaves
  set branch [$iterm getNet]
  set leaf [odb::dbInst_create $block [$best getMaster] eco_clock_leaf_$stray_leaves]
  $leaf setLocation $x $y
  $leaf setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block eco_clock_net_$stray_leaves]
  $leaf_net setSigType CLOCK
  $iterm disconnect
  foreach leaf_iterm [$leaf getITerms] {
    if {[$leaf_iterm isInputSignal]} {
      $leaf_iterm connect $branch
    } elseif {[$leaf_iterm isOutputSignal]} {
      $leaf_iterm connect $leaf_net
    }
  }
  $iterm connect $leaf_net
  puts [format "eco: %s: %s on eco_clock_leaf_%d of its branch %s, the nearest leaf %s lying %.1f um away" \
    $step $pin_name $stray_leaves [$branch getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

if {$rule_fail} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
}
if {$setup_fail} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin 0 -verbose
}
if {$hold_fail} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose

  # repair_timing estimates every net from placement once it has started,
  # so the extracted parasitics are gone from its view: on run r27's top
  # its second round began at +3.6 ps at the data pin
  # u_ingress.g_bank[1].u_ram.u_ram/wd_in[23] at FF, put its one buffer on
  # another net and ended at +10.0 ps, and the next check read the same
  # path at +3.6 ps (the repair alone, with no cell added, takes that pin
  # from +3.6 to +16.5 ps in a scratch session, and reading the extraction
  # again brings it back to +3.6 ps). The extraction is therefore read
  # again here; the nets that the repair split keep their old parasitics
  # and the new ones placement estimates. Each endpoint still below the
  # margin then gets a buffer in front of its own pin, up to two, while its
  # setup slack keeps the margin plus what a buffer costs at SS. Setup is
  # read only with the slow corner loaded (the Makefile loads it in every
  # repair session).
  read_extracted
  if {"slow" in $corners} {
    # The endpoints and their slacks are all read before the first
    # insertion, and the paths are read out before any other query: a
    # timing query while path objects were held, or after insert_buffer,
    # stopped OpenROAD (an assertion, then a crash in Path::vertex) in this
    # version. A buffer gives about 8 ps at FF, so an endpoint short of the
    # margin by more than 7 ps gets two in series.
    set endpoint_buffer BUFx2_ASAP7_75t_L
    set setup_floor [expr {$::env(ECO_SETUP_MARGIN) + 30.0}]
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -slack_max [expr {$::env(ECO_HOLD_MARGIN) - 1e-3}] \
                    -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
      lappend endpoints [list [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]]
    }
    set endpoints [lmap entry $endpoints {
      lassign $entry name hold
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        puts "eco: $step: $name keeps hold [format %.1f $hold] ps, not a pin"
        continue
      }
      list $pin $name $hold [get_property $pin slack_max]
    }]
    set buffered 0
    foreach entry $endpoints {
      lassign $entry pin name hold setup
      set count [expr {$::env(ECO_HOLD_MARGIN) - $hold > 7.0 ? 2 : 1}]
      if {$setup < $setup_floor + 30.0 * ($count - 1)} {
        puts [format "eco: %s: %s keeps hold %.1f ps, setup %.1f ps leaves no room for a buffer" \
          $step $name $hold $setup]
        continue
      }
      for {set index 0} {$index < $count} {incr index} {
        incr buffered
        if {[catch {insert_buffer -buffer_cell $endpoint_buffer -load_pins $pin \
                      -buffer_name eco_hold_$buffered -net_name eco_hold_net_$buffered} message]} {
          puts "eco: $step: $name keeps hold [format %.1f $hold] ps, no buffer in front of it: $message"
          break
        }
        puts [format "eco: %s: eco_hold_%d in front of %s (hold %.1f ps, setup %.1f ps)" \
          $step $buffered $name $hold $setup]
      }
    }
  } else {
    puts "eco: $step: no slow corner loaded, endpoints left below the hold margin are not buffered"
  }
}

# legalization of new and resized cells alone
set masters_after [masters]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters_before $name]
      || [dict get $masters_before $name] ne [dict get $masters_after $name]} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# wires of every net whose pins changed, moved or were resized
set terms_after [net_terms]
set touched {}
dict for {name pins} $terms_after {
  if {![dict exists $terms_before $name] || [dict get $terms_before $name] ne $pins} {
    lappend touched $name
  }
}
set added   [expr {[dict size $masters_after] - [dict size $masters_before]}]
set resized 0
dict for {name master} $masters_after {
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne $master} {
    incr resized
  }
}
puts "eco: $step: $added cells added, $resized resized, [llength $touched] nets to route again"

proc destroy_wires {names} {
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
destroy_wires $touched
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The incremental global route takes the wires off every net of a swapped
# cell, so a repair of threshold swaps alone is routed again as well (on the
# rebuilt partition three swaps left seven nets without wires).
if {[llength $touched] || $resized} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

  # The incremental route can stop on a pin without an access point
  # (DRT-1231) on a net that the repair never touched, or end with markers:
  # on the top of run r21 it stopped so, and a second incremental route on
  # the stuck net ended at 245 markers after 64 passes. Every signal wire is
  # then destroyed and the whole design routed again on the guides that the
  # incremental global route has just written for every net.
  # Before that, the net of the pin that the router names loses its wires
  # as well and the incremental route runs again, up to three times: a pin
  # that old wires crowd gets its access points back once they are gone.
  set routed_clean 0
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    # the router's messages are copied into a string as well, since the
    # error that it raises names only its code
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      set routed_clean [expr {[drt::detailed_route_num_drvs] == 0}]
      break
    }
    if {![string match "*DRT-1231*" $message]} {
      error $message
    }
    set stuck ""
    if {[regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
      puts "eco: $step: incremental route stopped on DRT-1231 at $pin_name"
      set slash [string last / $pin_name]
      set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
      set inst [$::block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {\\ ""} $inst_name]]
      }
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          set stuck [[$iterm getNet] getName]
        }
      }
    } else {
      puts "eco: $step: incremental route stopped on DRT-1231, no pin named"
    }
    if {$attempt == 4 || $stuck eq "" || [lsearch -exact $touched $stuck] >= 0} {
      break
    }
    lappend touched $stuck
    global_route -start_incremental
    destroy_wires [list $stuck]
    global_route -end_incremental
    puts "eco: $step: wires of $stuck taken off, incremental route again"
  }
  if {!$routed_clean} {
    set destroyed 0
    foreach net [$::block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "eco: $step: routing all $destroyed signal nets again"
    detailed_route {*}$route_args
  }

  set markers [drt::detailed_route_num_drvs]
  puts "eco: $step: $markers routing violations"
  if {$markers != 0} {
    error "eco: $step left $markers routing violations, see $::env(REPORTS_DIR)/eco_drc.rpt"
  }
  if {![design_is_routed]} {
    error "eco: $step left nets unrouted"
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ----------------------------------------------------------------------------
# Check on the new layout
# ----------------------------------------------------------------------------

write_db $::env(ECO_OUTPUT)
puts "eco: $step: repaired"
