# ============================================================================
# scan_chain_skip.tcl : chain 2 bypasses its second-to-last flop
# ============================================================================

# The last flop's SI is moved to the net that feeds the flop before it, so
# chain 2 is one flop shorter than the chain file says and its parity flips.
# The scan shift simulation must fail on chain 2 alone.

set block [ord::get_db_block]
set chain 2

proc driving_flop {net} {
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "scan_chain_skip: [$net getName] has no driver"
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  error "scan_chain_skip: no flop behind the chain end"
}

set last     [driving_flop [[$block findBTerm "scan_out\[$chain\]"] getNet]]
set previous [driving_flop [[$last findITerm SI] getNet]]
set bypass   [[$previous findITerm SI] getNet]

[$last findITerm SI] disconnect
[$last findITerm SI] connect $bypass
puts "scan_chain_skip: [$last getName] SI now on [$bypass getName], skipping [$previous getName]"
