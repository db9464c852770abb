# ============================================================================
# esch_part.sdc : partition timing constraints by mode
# ============================================================================

# ----------------------------------------------------------------------------
# Budgets (ps, fF)
# ----------------------------------------------------------------------------

# outside share of the cycle at each port, against the mean clock arrival
set func_period      1250
set shift_period     10000
set setup_margin     35
set hold_margin      8

set offer_out        900
set take_in          850
set group_in         300
set registered_io    625
set shift_io         5000
set hold_io          0

set output_load      4
set input_driver     BUFx4_ASAP7_75t_L
set view_input_slew  80
set view_clock_slew  13

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# func and shift are the sign-off modes; flow is the implementation view,
# which times the func clock with scan_en and test_mode free
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(ESCH_MODE)]} {
  set mode $::env(ESCH_MODE)
} else {
  set mode func
}
if {$mode ni {func shift flow}} {
  error "esch_part.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  set period $shift_period
} else {
  set period $func_period
}

create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup $setup_margin [get_clocks clk_core]
set_clock_uncertainty -hold  $hold_margin  [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# fakeregfile_64x64 has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Capture is launch-off-capture on the functional clock, so func timing holds
# scan_en low. test_mode stays free to time the memory bypass at speed.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Shift mode shifts every chain with scan_en and test_mode high.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Port loads and drivers
# ----------------------------------------------------------------------------

# The timing views are written with ESCH_VIEW set and no driving cell, whose
# delay write_timing_model would otherwise add to every arc. Their check
# arcs are scalar, so they are taken at the slew that the top must keep at
# each input pin, and the views carry it as the pin's max_transition.
# The clock pin takes the slew that the top's pin buffers deliver to it
# (12.6 to 13.5 ps at SS, 9.5 to 10.2 at TT, 8.3 to 9.0 at FF, run r27):
# at no slew, the views clocked the partition's registers about 4 ps
# earlier than flat timing does, and read up to 2.4 ps optimistic for the
# hold of inputs and 2.9 ps for the setup of outputs. The slow corner's
# slew serves at every corner; with it, no input or output path of the 100
# worst at FF and TT read optimistic against flat timing (run r27).
if {![info exists ::env(ESCH_VIEW)]} {
  set_driving_cell -lib_cell $input_driver -pin Y [all_inputs]
} else {
  set_input_transition $view_input_slew [all_inputs -no_clocks]
  set_input_transition $view_clock_slew [get_ports clk_core]
}
set_load $output_load [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# offer and take: the top's four-way pick lies between them in one cycle
set_output_delay {*}$outside -max $offer_out [get_ports offer_*]
set_output_delay {*}$outside -min $hold_io   [get_ports offer_*]
set_input_delay  {*}$outside -max $take_in   [get_ports take_*]
set_input_delay  {*}$outside -min $hold_io   [get_ports take_*]

# group flags: from the top's open-flag flops straight into stage 1
set_input_delay  {*}$outside -max $group_in [get_ports grp_open*]
set_input_delay  {*}$outside -min $hold_io  [get_ports grp_open*]

# returns, configuration and sweep: registered at both ends
set registered_inputs  [get_ports -filter "direction == input"  {ret_* cfg_* sweep_* rst_core_n}]
set registered_outputs [get_ports -filter "direction == output" {ret_* cfg_* sweep_*}]
set_input_delay  {*}$outside -max $registered_io $registered_inputs
set_input_delay  {*}$outside -min $hold_io       $registered_inputs
set_output_delay {*}$outside -max $registered_io $registered_outputs
set_output_delay {*}$outside -min $hold_io       $registered_outputs

# test: chains at the shift period in shift, test_mode timed in func
if {$mode eq "shift"} {
  set scan_io $shift_io
} else {
  set scan_io $registered_io
}
set_input_delay  {*}$outside -max $scan_io [get_ports scan_in*]
set_input_delay  {*}$outside -min $hold_io [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_io [get_ports scan_out*]
set_output_delay {*}$outside -min $hold_io [get_ports scan_out*]
if {$mode eq "func"} {
  set_input_delay {*}$outside -max $registered_io [get_ports test_mode]
  set_input_delay {*}$outside -min $hold_io       [get_ports test_mode]
}
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max $registered_io [get_ports {scan_en test_mode}]
  set_input_delay {*}$outside -min $hold_io       [get_ports {scan_en test_mode}]
}

# test_mode is set before a test session and held through every capture, so
# its own paths get two cycles. Paths from the bypass registers stay timed
# in one cycle.
if {$mode ne "shift"} {
  set_multicycle_path -setup 2 -from [get_ports test_mode]
  set_multicycle_path -hold  1 -from [get_ports test_mode]
}
