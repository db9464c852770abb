# ============================================================================
# trace_clock_tree.tcl : clock trees traced from the clock ports
# ============================================================================

# A tree is found by its nets, never by the names that the tree builder
# gives its cells. From each port the trace follows buffers, inverters and
# clock gates to the clock pins of registers, latches, memories and
# partitions, and any buffer on those nets is a tree cell.
#
# The result is a dict of:
#   cells   tree cell name and its port
#   ports   port and its counts (buffers, gates, registers, macros)
#   leaves  domain and its leaf buffers
#   strays  register clock pins on branch nets, each with its domain
# A domain is the net that a run of buffers hangs from (the port's net or a
# clock gate's output) and the parity of the inverters below it. A register
# can move only to a leaf of its own domain.

# net that a cell drives, or "" when nothing hangs on it (a dummy load)
proc esch_clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return $net
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return $net
      }
    }
  }
  return ""
}

# the ports that the SDC's clocks start from
proc esch_clock_ports {prefix} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
    }
  }
  if {![llength $ports]} {
    error "$prefix: the SDC has no clock on a port"
  }
  return [lsort -unique $ports]
}

proc esch_clock_trace {block ports} {
  set cells   [dict create]
  set counted [dict create]
  set leaves  [dict create]
  set strays  {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set counts [dict create buffers 0 gates 0 registers 0 macros 0]
    set net    [$bterm getNet]
    set queue  [list [list $net [$net getName] 0 ""]]
    set seen   [dict create]
    while {[llength $queue]} {
      set queue [lassign $queue entry]
      lassign $entry net root parity driver
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set domain [list $root $parity]

      set branch 0
      set pins {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set name   [$master getName]
        set pin    [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|INV|CKINV|CKBUF|HB)} $name]} {
          dict set cells [$inst getName] $port
          dict incr counts buffers
          set output [esch_clock_output $inst]
          if {$output ne ""} {
            set branch 1
            lappend queue [list $output $root [expr {$parity ^ [string match *INV* $name]}] $inst]
          }
        } elseif {[string match ICG* $name] && $pin eq "CLK"} {
          dict set cells [$inst getName] $port
          dict incr counts gates
          set output [esch_clock_output $inst]
          if {$output ne ""} {
            lappend queue [list $output [$output getName] 0 ""]
          }
        } elseif {[$master isBlock]} {
          dict incr counts macros
        } elseif {[$master isSequential] && $pin eq "CLK"} {
          dict incr counts registers
          lappend pins $iterm
        }
      }

      # a net that feeds registers and further buffers is a branch
      if {[llength $pins] && $branch} {
        foreach iterm $pins {
          lappend strays [list $iterm $domain]
        }
      } elseif {[llength $pins] && $driver ne ""} {
        dict lappend leaves $domain $driver
      }
    }
    dict set counted $port $counts
  }
  return [dict create cells $cells ports $counted leaves $leaves strays $strays]
}
