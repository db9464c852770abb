# ============================================================================
# floorplan.tcl : partitions, SRAMs, pins and keep-outs of esch_top
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

proc esch_masters_of {block name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found [$inst getName]
    }
  }
  return [lmap inst_name [lsort -dictionary $found] {$block findInst $inst_name}]
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The west column is placed as drawn and the east column mirrored about the
# y axis, so that every partition's pin edge faces the spine.
set partitions [esch_masters_of $block esch_part]
if {[llength $partitions] != 4} {
  error "floorplan: expected 4 instances of esch_part, found [llength $partitions]"
}
set part_master [[lindex $partitions 0] getMaster]
set part_width  [expr {double([$part_master getWidth]) / $dbu}]
set part_height [expr {double([$part_master getHeight]) / $dbu}]

# place_macro moves a block by up to a track to put its pins on the top's
# tracks, so a small margin is kept at the die edge.
set edge        $::env(EDGE_MARGIN)
set spine_left  [expr {$edge + $part_width}]
set spine_right [expr {$die_width - $edge - $part_width}]
set spine_mid   [expr {($spine_left + $spine_right) / 2}]
set south_y     $edge
set north_y     [expr {$die_height - $edge - $part_height}]
set channel_mid [expr {($south_y + $part_height + $north_y) / 2}]

set part_place [dict create \
  u_part0 [list $edge        $north_y R0] \
  u_part1 [list $edge        $south_y R0] \
  u_part2 [list $spine_right $north_y MY] \
  u_part3 [list $spine_right $south_y MY]]

foreach inst $partitions {
  set name [$inst getName]
  if {![dict exists $part_place $name]} {
    error "floorplan: unexpected partition instance $name"
  }
  lassign [dict get $part_place $name] x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Ingress FIFO macros
# ----------------------------------------------------------------------------

# Both macros stand back to back about the spine's centre line, centred on
# the channel row, with their pin edges facing each other across a gap that
# holds their wiring. The spine's traffic runs north and south past them, so
# the corridors between the macros and the partitions are kept as wide as
# the spine allows (runs/r12): a FIFO flush against a partition left 3.24 um
# and global routing overflowed there.
set fifo_gap    8.64
set fifos       [esch_masters_of $block fakeram_256x128]
if {[llength $fifos] != 2} {
  error "floorplan: expected 2 instances of fakeram_256x128, found [llength $fifos]"
}
set fifo_master [[lindex $fifos 0] getMaster]
set fifo_width  [expr {double([$fifo_master getWidth]) / $dbu}]
set fifo_height [expr {double([$fifo_master getHeight]) / $dbu}]
set fifo_y      [expr {$channel_mid - $fifo_height / 2}]

# pins on the master's left edge: MY turns them east
place_macro -macro_name [[lindex $fifos 0] getName] \
  -location [list [expr {$spine_mid - $fifo_gap / 2 - $fifo_width}] $fifo_y] -orientation MY
place_macro -macro_name [[lindex $fifos 1] getName] \
  -location [list [expr {$spine_mid + $fifo_gap / 2}] $fifo_y] -orientation R0

# ----------------------------------------------------------------------------
# Tenant pool macros
# ----------------------------------------------------------------------------

# One on the spine's centre line just north of the FIFO macros and one just
# south of them, pins east. Between the FIFO macros they stood in the way of
# the north-south wiring.
set pool_gap    2.16
set pools       [esch_masters_of $block fakeregfile_64x64]
if {[llength $pools] != 2} {
  error "floorplan: expected 2 instances of fakeregfile_64x64, found [llength $pools]"
}
set pool_master [[lindex $pools 0] getMaster]
set pool_width  [expr {double([$pool_master getWidth]) / $dbu}]
set pool_height [expr {double([$pool_master getHeight]) / $dbu}]
# The pools' own M5 and M6 straps reach the grid only through the top's M7
# straps, so each pool stands under a VDD and VSS pair of them, the VDD
# centre 3 um from its west edge.
set core_left   [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set m7_pitch    $::env(TOP_M7_PITCH)
set m7_first    [expr {$core_left + $::env(TOP_M7_OFFSET)}]
set m7_index    [expr {round(($spine_mid - $pool_width / 2 + 3.0 - $m7_first) / $m7_pitch)}]
set pool_x      [expr {$m7_first + $m7_index * $m7_pitch - 3.0}]

place_macro -macro_name [[lindex $pools 0] getName] \
  -location [list $pool_x [expr {$fifo_y + $fifo_height + $pool_gap}]] -orientation MY
place_macro -macro_name [[lindex $pools 1] getName] \
  -location [list $pool_x [expr {$fifo_y - $pool_gap - $pool_height}]] -orientation MY

foreach inst [concat $fifos $pools] {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Spreads pins evenly over one stretch of a die edge, cycling through the
# given layers, so that neighbours on one layer keep several tracks apart.
proc esch_place_edge {block pins side low high layers} {
  set count [llength $pins]
  if {$count == 0} {
    return
  }
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$low + ($index + 0.5) * $step}]
    set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu}]
    switch $side {
      west  { set location [list 0 $along];                                  set size [list 0.3 $width] }
      east  { set location [list [expr {double([$die xMax]) / $dbu}] $along]; set size [list 0.3 $width] }
      south { set location [list $along 0];                                  set size [list $width 0.3] }
      north { set location [list $along [expr {double([$die yMax]) / $dbu}]]; set size [list $width 0.3] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

proc esch_port_names {block patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      error "floorplan: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# west: events and completions, in the channel row between the partitions
set channel_low  [expr {$south_y + $part_height + 0.5}]
set channel_high [expr {$north_y - 0.5}]
esch_place_edge $block [esch_port_names $block {clk_core rst_core_n ev_valid ev_ready ev_data* cpl_valid cpl_ready cpl_consumer* cpl_credits*}] \
  west $channel_low $channel_high {M4 M6}

# east: grants, in the channel row
esch_place_edge $block [esch_port_names $block {gnt_valid gnt_ready gnt_consumer* gnt_event*}] \
  east $channel_low $channel_high {M4 M6}

# north: packet bus in, fabric clock and reset, across the spine
esch_place_edge $block [esch_port_names $block {clk_fabric rst_fabric_n bus_in*}] \
  north [expr {$spine_left + 0.5}] [expr {$spine_right - 0.5}] {M5 M7}

# south: test, packet bus out and APB, across the spine
esch_place_edge $block [esch_port_names $block {scan_en test_mode scan_in* scan_out* bus_out* clk_apb rst_apb_n apb_*}] \
  south [expr {$spine_left + 0.5}] [expr {$spine_right - 0.5}] {M5 M7}
