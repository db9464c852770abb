# ============================================================================
# cts_pre.tcl : the top's clk_core trunk before the tree
# ============================================================================

source $::env(ESCH_SCRIPTS)/cts_pre.tcl
source $::env(ESCH_SCRIPTS)/clock_build.tcl

set block         [ord::get_db_block]
set trunk_master  [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set trunk_step    [ord::microns_to_dbu 150]

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Trunk from the port to the spine's centre
# ----------------------------------------------------------------------------

# Every path between the top and a partition then shares the trunk, whose
# delay the common-path credit takes back from the derates. The builder's own
# tree put the split at the port, 128 um of unbuffered wire from the spine.
set port     [$block findBTerm clk_core]
set port_net [$port getNet]
set loads    [esch_loads $port_net]
lassign [centre_of [$port getBBox]] px py
lassign [centre_of [$block getCoreArea]] rx ry
set core [$block getCoreArea]
set px [expr {max($px, [$core xMin] + [ord::microns_to_dbu 3])}]

set count [expr {max(1, int(ceil(double(abs($rx - $px) + abs($ry - $py)) / $trunk_step)))}]
set net $port_net
for {set index 0} {$index <= $count} {incr index} {
  set fraction [expr {double($index) / $count}]
  set x [expr {round($px + ($rx - $px) * $fraction)}]
  set y [expr {round($py + ($ry - $py) * $fraction)}]
  set name [expr {$index == $count ? "clktrunk_root" : "clktrunk_$index"}]
  set net [esch_place_buffer $block $trunk_master $name $x $y $net]
  puts [format "cts_pre: %s at (%.1f, %.1f)" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set root_net $net

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

# The partitions' pins come off the clock net here and are fed from the root
# after the tree (cts_post.tcl), so that the tree builder balances the top's
# own branches among themselves and adds no delay for the partitions.
set ::esch_part_clock_pins {}
foreach iterm $loads {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "clk_core"} {
    lappend ::esch_part_clock_pins [$inst getName]
    $iterm disconnect
  }
}

# the rest of the clock's sinks hang on the root
foreach iterm $loads {
  if {[$iterm getNet] eq $port_net} {
    $iterm disconnect
    $iterm connect $root_net
  }
}
global_connect
detailed_placement
