# ============================================================================
# port_net_names.tcl : port nets named after their ports
# ============================================================================

# The top's post-tree step gives a bare port a buffer of its own by moving
# the port onto a new net. Where the old net bore the port's name, the
# netlist then names two nets alike, and the port reads as driven by the
# buffer. Before the final netlist is written, each port's net takes the
# port's name and the old net a new one. No wire changes.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if {$net eq "NULL" || [$net getName] eq $name} {
    continue
  }
  set other [$block findNet $name]
  if {$other eq "NULL"} {
    continue
  }
  if {[llength [$other getBTerms]]} {
    error "port_net_names: net $name carries another port"
  }
  set old [$net getName]
  $other rename ${old}_inner
  $net rename $name
  puts "port_net_names: $name on net $old, renamed; the buffered net is now ${old}_inner"
  incr renamed
}
puts "port_net_names: $renamed port nets renamed"
