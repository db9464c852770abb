# ============================================================================
# scan_swap.tcl : replace plain flops by SDFH scan flops
# ============================================================================

# scan_replace fails on ASAP7, so each DFFHQNxN is rebuilt as the SDFHxN of
# the same drive and Vt under the same name. SDFH has only QN, like DFFHQN,
# so the data path keeps its polarity and only the chains invert.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# ----------------------------------------------------------------------------
# Flops to swap
# ----------------------------------------------------------------------------

set flops {}
set others {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQN(x[1-4])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    lappend flops [list $inst SDFH${drive}_ASAP7_75t_$vt]
  } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master] && ![string match SDFH* $master]} {
    lappend others "[$inst getName] ($master)"
  }
}

# flops of another kind would stay out of the chains
if {[llength $others]} {
  error "scan_swap: flops without a scan twin: [join [lrange $others 0 9] {, }]"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

foreach entry $flops {
  lassign $entry inst scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no master $scan_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # SI is tied to scan_en until the chains are stitched after placement
  [$scan_flop findITerm SI] connect $scan_enable
}

puts "scan_swap: [llength $flops] flops swapped for SDFH"
