# ============================================================================
# cts_pre.tcl : the partition's clock gates before the tree
# ============================================================================

source $::env(ESCH_SCRIPTS)/cts_pre.tcl
source $::env(ESCH_SCRIPTS)/clock_build.tcl

set block [ord::get_db_block]
set gate_split_sinks 128

proc centre {items} {
  set x 0
  set y 0
  foreach item $items {
    lassign $item - ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# ----------------------------------------------------------------------------
# Split gates that span the partition
# ----------------------------------------------------------------------------

# Each bank's leaf gate clocks 384 registers spread over the east half of
# the partition, so the tree below it took three levels and about 120 ps.
# A gate with more than gate_split_sinks sinks is cloned, each copy taking
# an equal share of the sinks by location. The copies share the enable and
# test inputs.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set split 0
set split_groups {}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set parts 1
  while {[llength $sinks] > $parts * $gate_split_sinks} {
    set parts [expr {$parts * 2}]
  }
  if {$parts == 1} {
    continue
  }
  set groups [esch_bisect $sinks $parts]
  set group [list $gate]
  for {set index 1} {$index < $parts} {incr index} {
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$index"]
    set net  [odb::dbNet_create $block "[$gated getName]_split$index"]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    foreach item [lindex $groups $index] {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation {*}[$gate getLocation]
    $copy setPlacementStatus PLACED
    lappend group $copy
    incr split
  }
  lappend split_groups $group
  puts "cts_pre: [$gate getName] split into $parts gates of about [expr {[llength $sinks] / $parts}] sinks"
}

# ----------------------------------------------------------------------------
# Gates at the centre of their sinks
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  lassign [$inst getLocation] old_x old_y
  lassign [centre $sinks] x y
  $inst setLocation $x $y
  puts [format "cts_pre: %s moved %.1f um to the centre of its %d sinks" [$inst getName] \
    [ord::dbu_to_microns [expr {abs($x - $old_x) + abs($y - $old_y)}]] [llength $sinks]]
}

# ----------------------------------------------------------------------------
# An enable driver beside each copy of a split gate
# ----------------------------------------------------------------------------

# The copies of a split gate share its enable net, so one driver reaches
# gates across the partition. In run r20 a NAND2x2 drove the four copies of
# a leaf gate (155 ps slew, 60 ps of setup time at ENA), and those enables
# were the partition's worst setup paths. Where the enable's driver is one
# combinational cell that feeds only the copies, each copy gets a clone of
# it beside it, on the same inputs; the original moves beside the first.
proc enable_driver {net} {
  if {[llength [$net getBTerms]]} {
    return ""
  }
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1} {
    return ""
  }
  set inst [[lindex $drivers 0] getInst]
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[[$inst getMaster] isSequential] || [llength $outputs] != 1} {
    return ""
  }
  return [lindex $drivers 0]
}

set cloned 0
foreach group $split_groups {
  set gate [lindex $group 0]
  set enable [[$gate findITerm ENA] getNet]
  set output [enable_driver $enable]
  set loads [esch_loads $enable]
  if {$output eq "" || [llength $loads] != [llength $group]} {
    puts "cts_pre: [$gate getName] keeps its shared enable [$enable getName] ([llength $loads] loads)"
    continue
  }
  set driver [$output getInst]
  for {set index 1} {$index < [llength $group]} {incr index} {
    set copy [lindex $group $index]
    set clone [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split$index"]
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block "[$enable getName]_split$index"]
    [$clone findITerm [[$output getMTerm] getName]] connect $net
    [$copy findITerm ENA] disconnect
    [$copy findITerm ENA] connect $net
    $clone setLocation {*}[$copy getLocation]
    $clone setPlacementStatus PLACED
    incr cloned
  }
  $driver setLocation {*}[$gate getLocation]
  puts "cts_pre: [$gate getName] and its [expr {[llength $group] - 1}] copies each get an enable driver [[$driver getMaster] getName]"
}
puts "cts_pre: $split gate copies, $cloned enable drivers cloned"

global_connect
detailed_placement
