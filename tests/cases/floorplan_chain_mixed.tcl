# ============================================================================
# floorplan_chain_mixed.tcl : placed top with two chains crossing domains
# ============================================================================

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# scan flop whose SI the net reaches, seen through buffers
proc flop_on {net} {
  while {1} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm Y] getNet]
        break
      }
    }
  }
}

# tenth flop of the chain on a scan input
proc tenth_flop {block port} {
  set inst [flop_on [[$block findBTerm $port] getNet]]
  for {set step 1} {$step < 10} {incr step} {
    set inst [flop_on [[$inst findITerm QN] getNet]]
  }
  return $inst
}

# The core chain on bit 16 and the fabric chain on bit 21 swap the scan
# inputs of their tenth flops, so each chain continues in the other domain.
set core_flop   [tenth_flop $block {scan_in[16]}]
set fabric_flop [tenth_flop $block {scan_in[21]}]
set core_net    [[$core_flop findITerm SI] getNet]
set fabric_net  [[$fabric_flop findITerm SI] getNet]
[$core_flop findITerm SI] disconnect
[$fabric_flop findITerm SI] disconnect
[$core_flop findITerm SI] connect $fabric_net
[$fabric_flop findITerm SI] connect $core_net

odb::dbStringProperty_create $block generator "tests/cases/floorplan_chain_mixed.tcl"
write_db $::env(CASE_OUTPUT)
puts "floorplan_chain_mixed: [$core_flop getName] and [$fabric_flop getName] swapped"
