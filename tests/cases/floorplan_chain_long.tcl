# ============================================================================
# floorplan_chain_long.tcl : partition chain 1 appended to chain 0
# ============================================================================

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "floorplan_chain_long: [$net getName] has no driver"
}

# flop that drives a net, seen back through buffers
proc flop_behind {net} {
  set inst [driver_of $net]
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set inst [driver_of [[$inst findITerm A] getNet]]
  }
  return $inst
}

# first flop on a net, seen forward through buffers
proc flop_on {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  error "floorplan_chain_long: no flop behind [$net getName]"
}

set out_0   [[$block findBTerm {scan_out[0]}] getNet]
set out_1   [[$block findBTerm {scan_out[1]}] getNet]
set last_0  [flop_behind $out_0]
set last_1  [flop_behind $out_1]
set first_1 [flop_on [[$block findBTerm {scan_in[1]}] getNet]]
set head_1  [[$first_1 findITerm SI] getNet]

# Chain 0 runs on through the flops of chain 1 to scan_out[0], and
# scan_in[1] passes straight to scan_out[1] through the port buffers.
[$first_1 findITerm SI] disconnect
[$first_1 findITerm SI] connect [[$last_0 findITerm QN] getNet]
set buffer_0 [[driver_of $out_0] findITerm A]
set buffer_1 [[driver_of $out_1] findITerm A]
$buffer_0 disconnect
$buffer_0 connect [[$last_1 findITerm QN] getNet]
$buffer_1 disconnect
$buffer_1 connect $head_1

odb::dbStringProperty_create $block generator "tests/cases/floorplan_chain_long.tcl"
write_db $::env(CASE_OUTPUT)
puts "floorplan_chain_long: [$first_1 getName] follows [$last_0 getName], scan_out\[0\] on [$last_1 getName]"
