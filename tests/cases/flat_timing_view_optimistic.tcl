# ============================================================================
# flat_timing_view_optimistic.tcl : partition view with one setup arc lowered
# ============================================================================

set input  $::env(CASE_INPUT)
set output $::env(CASE_OUTPUT)
set target $::env(CASE_PIN)
set lower  $::env(CASE_LOWER)

set file [open $input]
set lines [split [read $file] \n]
close $file

# setup tables of the one pin, rise and fall
set pin ""
set setup 0
set lowered 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    set setup 0
  } elseif {[regexp {^\s*timing\s*\(} $line]} {
    set setup 0
  } elseif {[regexp {timing_type\s*:\s*"?setup_rising} $line]} {
    set setup 1
  } elseif {$setup && $pin eq $target && [regexp {^(\s*values\s*\()(.*)(\)\s*;\s*)$} $line -> head body tail]} {
    set values {}
    foreach value [regexp -all -inline {[-+0-9.eE]+} $body] {
      lappend values [format %.5f [expr {$value - $lower}]]
    }
    lset lines $index "$head\"[join $values {,}]\"$tail"
    incr lowered
  }
}
if {$lowered != 2} {
  puts "flat_timing_view_optimistic: $lowered setup tables of $target in $input, expected 2"
  exit 1
}

file mkdir [file dirname $output]
set file [open $output w]
puts -nonewline $file [join $lines \n]
close $file
puts "flat_timing_view_optimistic: setup of $target lowered by $lower ps in $output"
