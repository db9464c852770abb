# ============================================================================
# esch_top.sdc : top-level timing constraints by mode
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

if {[info exists ::env(SIGNOFF_MODE)]} {
  set esch_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(ESCH_MODE)]} {
  set esch_mode $::env(ESCH_MODE)
} else {
  set esch_mode func
}
# flow is the implementation view: func clocks with scan_en and test_mode
# free, so that shift paths also get hold repair
if {$esch_mode ni {func shift flow}} {
  error "esch_top.sdc: unknown mode $esch_mode"
}

# ----------------------------------------------------------------------------
# Clocks (ps)
# ----------------------------------------------------------------------------

if {$esch_mode eq "shift"} {
  set core_period   10000
  set fabric_period 10000
  set apb_period    10000
} else {
  set core_period   1250
  set fabric_period 1000
  set apb_period    5000
}

create_clock -name clk_core   -period $core_period   [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
create_clock -name clk_apb    -period $apb_period    [get_ports clk_apb]

set_clock_uncertainty -setup 35  [get_clocks clk_core]
set_clock_uncertainty -setup 30  [get_clocks clk_fabric]
set_clock_uncertainty -setup 150 [get_clocks clk_apb]
set_clock_uncertainty -hold  8   [get_clocks {clk_core clk_fabric clk_apb}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# SRAM views are typical only
set sram_cells [get_lib_cells -quiet {*/fakeregfile_64x64 */fakeram_256x128}]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late  1.10 -cell_delay $sram_cells
}

# A partition's view carries one clock-to-output arc for each output and
# edge, written from the block's late path (OpenSTA keeps one arc of a pin
# and edge), which the top reads for hold as well. Inside the block the
# early path of an output is up to about 8% shorter than the arc (the
# kit's minimum pin capacitances and early slews), so with the 5% early
# derate the views read hold from the outputs up to 31.3 ps optimistic at
# SS against flat timing (run r27, views with the clock slew). The early
# derate of the view's cell covers that: at 0.88 six outputs still read
# up to 2.2 ps optimistic, at 0.86 none, and the 100 worst hold paths from
# the outputs read 6.1 to 10.8 ps pessimistic at SS. The late derate keeps
# 1% more than the cells' on the clock-to-output arcs: at FF the outputs'
# setup read within 0.2 ps of flat timing with 5%. Neither touches the
# views' setup and hold arcs (-cell_check), which write_abstract raises by
# the block's derates.
set part_cells [get_lib_cells -quiet */esch_part]
if {[llength $part_cells]} {
  set_timing_derate -early 0.86 -cell_delay $part_cells
  set_timing_derate -late  1.06 -cell_delay $part_cells
}

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

if {$esch_mode eq "shift"} {
  # shift: every chain shifts with the scan enable held high
  set_case_analysis 1 [get_ports scan_en]
  # shift: the memory wrappers bypass their SRAMs, as the chains expect
  set_case_analysis 1 [get_ports test_mode]
} elseif {$esch_mode eq "func"} {
  # func is also the launch-off-capture view, in which scan_en is low
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The timing views are written with ESCH_VIEW set and no driving cell, whose
# delay write_timing_model would otherwise add to every arc. Their check
# arcs are taken at the slew that the driving cell of sign-off gives at an
# input, and the views carry it as each data input's max_transition. On the
# routed top of Release 1.3, BUFx4_ASAP7_75t_L gave up to 43.4 ps at SS (at
# scan_in, apb_pwdata, apb_psel, gnt_ready and the clock inputs clk_apb and
# clk_fabric, whose pins and wires load it most), so 45 ps is used.
set input_driver    BUFx4_ASAP7_75t_L
set view_input_slew 45

if {![info exists ::env(ESCH_VIEW)]} {
  set_driving_cell -lib_cell $input_driver -pin Y [all_inputs]
} else {
  set_input_transition $view_input_slew [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_outside   [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]
set apb_outside    [at_mean_arrival clk_apb]

proc esch_port_budget {outside budget inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget [get_ports $inputs]
    set_input_delay {*}$outside -min 0       [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget [get_ports $outputs]
    set_output_delay {*}$outside -min 0       [get_ports $outputs]
  }
}

# events and completions, west edge
esch_port_budget $core_outside 560 {ev_valid ev_data[*]} {ev_ready}
esch_port_budget $core_outside 625 {cpl_valid cpl_consumer[*] cpl_credits[*]} {cpl_ready}

# grants, east edge
esch_port_budget $core_outside 680 {gnt_ready} {gnt_valid gnt_event[*] gnt_consumer[*]}

# packet bus, north in and south out
esch_port_budget $fabric_outside 400 {bus_in[*]} {bus_out[*]}

# APB3, south edge
esch_port_budget $apb_outside 2500 \
  {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} \
  {apb_prdata[*] apb_pready apb_pslverr}

# Scan ports carry no budget of the specification. A quarter of the chain's
# clock period is kept outside in both modes, because func also times the
# path from each stitched chain's last register to scan_out.
foreach {outside period first last} [list \
    $core_outside   $core_period   0  20 \
    $fabric_outside $fabric_period 21 22 \
    $apb_outside    $apb_period    23 23] {
  set scan_inputs  {}
  set scan_outputs {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend scan_inputs  "scan_in\[$bit\]"
    lappend scan_outputs "scan_out\[$bit\]"
  }
  esch_port_budget $outside [expr {$period / 4}] $scan_inputs $scan_outputs
}

# test_mode is free in func and reaches only core-domain memory wrappers,
# in the top and in the partitions. It is set before a test and held.
if {$esch_mode ne "shift"} {
  esch_port_budget $core_outside [expr {$core_period / 10}] {test_mode} {}
  # test_mode is static during a test, so its changes get four core cycles
  set_multicycle_path 4 -setup -from [get_ports test_mode]
  # hold of the static test_mode stays at the launch edge
  set_multicycle_path 3 -hold -from [get_ports test_mode]
}

# The flow view leaves scan_en free as well. It reaches the flops of every
# domain and changes only between shift and capture, so it is timed from a
# virtual clock at the shift period, of which every clock period is a divisor.
if {$esch_mode eq "flow"} {
  create_clock -name scan_shift -period 10000
  set_input_delay -clock scan_shift -max [expr {$fabric_period / 4}] [get_ports scan_en]
  set_input_delay -clock scan_shift -min 0 [get_ports scan_en]
  # Both sign-off modes hold scan_en constant by case analysis, so its own
  # hold against the built tree (up to 500 ps late) needs no repair. The
  # shift paths between scan flops keep their hold checks.
  set_false_path -hold -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each reset is asynchronous and enters its domain's esch_sync. The port is
# given its clock for check_setup, and only a setup bound of one period of
# that clock is kept.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
# rst_core_n is bounded to one core period at the synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# rst_core_n is asynchronous, so no hold check applies
set_false_path -hold -from [get_ports rst_core_n]

set_input_delay 0 -clock clk_fabric [get_ports rst_fabric_n]
# rst_fabric_n is bounded to one fabric period at the synchronizer
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports rst_fabric_n]
# rst_fabric_n is asynchronous, so no hold check applies
set_false_path -hold -from [get_ports rst_fabric_n]

set_input_delay 0 -clock clk_apb [get_ports rst_apb_n]
# rst_apb_n is bounded to one APB period at the synchronizer
set_max_delay $apb_period -ignore_clock_latency -from [get_ports rst_apb_n]
# rst_apb_n is asynchronous, so no hold check applies
set_false_path -hold -from [get_ports rst_apb_n]

# ----------------------------------------------------------------------------
# Crossings between clk_apb and clk_core
# ----------------------------------------------------------------------------

set crossing_bound [expr {min($core_period, $apb_period)}]

# Register requests pass esch_sync while their command and data are held
# stable, so the data is bounded to the faster period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
# the held request data has no hold requirement in clk_core
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]

# Responses return the same way, their data held until the APB side takes it.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
# the held response data has no hold requirement in clk_apb
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
