# ============================================================================
# flow_check.tcl : constraints, macros and supply of a placed level
# ============================================================================

# Run through the flow's make target 'run' (RUN_SCRIPT), which sets the
# corners and libraries. CHECK_DATABASE names the database, CHECK_SDC the
# constraints, read in the mode given by ESCH_MODE. Each failure prints a
# FAIL line and the script exits with 1.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
puts "flow_check: $::env(CHECK_DATABASE), $::env(CHECK_SDC), mode $::env(ESCH_MODE)"

set failures 0
proc fail {message} {
  upvar #0 failures failures
  puts "flow_check FAIL: $message"
  incr failures
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A name that matches nothing only warns in OpenSTA, so the warnings of
# read_sdc are counted from the session's log by the caller as well.
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  fail "read_sdc: $message"
}
# check_setup prints each kind of miss as a Warning with its items. OpenSTA
# passes no clock edge through an ICG whose SE is held at 1, so in shift the
# registers behind clock gates, and the chain paths that they launch, read as
# unconstrained. The flow mode times the same paths with scan_en free, so the
# unconstrained endpoints of shift are counted but not failed here.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
  -no_input_delay -no_output_delay -loops -generated_clocks
set setup_report [sta::redirect_string_end]
foreach line [split $setup_report "\n"] {
  if {![string match "Warning:*" $line]} continue
  if {$::env(ESCH_MODE) eq "shift" && [string match "*unconstrained endpoints*" $line]} {
    puts "flow_check: shift: $line (clock gates held open by scan_en)"
  } else {
    fail "check_setup: $line"
  }
}
if {$::env(ESCH_MODE) ne "shift"} {
  puts -nonewline $setup_report
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [expr {max(1, round([[ord::get_db_tech] getManufacturingGrid]))}]
set site  [[[lindex [$block getRows] 0] getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid at $x $y"
  }
  if {($x - [$core xMin]) % $site} {
    fail "macro $name is off the site grid at x $x"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    fail "check_power_grid [$net getName]: $message"
  }
}

puts "flow_check: [llength $macros] macros, $failures failures"
if {$failures} {
  exit 1
}
