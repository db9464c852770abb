# ============================================================================
# pins.tcl : partition pins on the spine edge, by interface
# ============================================================================

set die    [[ord::get_db_block] getDieArea]
set height [ord::dbu_to_microns [$die dy]]

# Every pin is on the east edge, which faces the spine. Bands run from south
# to north as fractions of the edge. offer_ and take_ sit at mid-height next
# to the tree root, on either side of the clock.
set bands {
  {scan_* test_mode rst_core_n}  0.10  0.22
  {ret_*}                        0.24  0.42
  {take_*}                       0.43  0.495
  {clk_core}                     0.497 0.503
  {offer_*}                      0.505 0.57
  {sweep_*}                      0.58  0.63
  {grp_open*}                    0.64  0.72
  {cfg_*}                        0.74  0.96
}

foreach {patterns low high} $bands {
  set names [lmap port [get_ports $patterns] {get_name $port}]
  set region [format "right:%.3f-%.3f" [expr {$low * $height}] [expr {$high * $height}]]
  set_io_pin_constraint -pin_names $names -region $region
}
