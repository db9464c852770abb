# ============================================================================
# trace_shift_buffers.tcl : hold buffers in series in front of scan inputs
# ============================================================================

# A trace, not a check: for every scan flop (SDFH*) it walks back from SI
# through buffers to the flop, latch or port that drives it, counts the
# repair's hold buffers (hold*) on the way, and prints each scan input with
# three or more and the counts by source. Used for the run records r23 and
# r24. Input (environment): ODB, a routed database.
read_db $::env(ODB)
set block [ord::get_db_block]
set counts {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  set n 0; set names {}
  set source ""
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { set source port; break }
    set drv ""
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set drv [$it getInst] } }
    if {$drv eq ""} { set source none; break }
    set m [[$drv getMaster] getName]
    if {[string match BUF* $m]} {
      if {[string match hold* [$drv getName]]} { incr n; lappend names [$drv getName] }
      set net [[$drv findITerm A] getNet]; continue
    }
    if {[string match DLL* $m]} { set source "latch [$drv getName]"; break }
    set source "cell [$drv getName]"
    break
  }
  set kind [expr {[string match port* $source] ? "port" : "flop"}]
  dict incr counts "$kind $n"
  if {$n >= 3} { puts "trace_shift_buffers: SI [$inst getName] from $source: $n hold buffers: $names" }
}
foreach key [lsort [dict keys $counts]] { puts "trace_shift_buffers: $key hold buffers: [dict get $counts $key]" }
