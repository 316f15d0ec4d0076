# ----------------------------------------------------------------------------
# mac_bank.sdc  MAC bank partition timing constraints
# ----------------------------------------------------------------------------

# Read with no mode named, the file constrains func. Sign-off names func,
# shift or capture (SIGNOFF_MODE). The flow names its own merged mode, all
# (EVPN_SDC_MODE), which times every mode at once with the test inputs left
# free, so that shift paths get hold repair.
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(EVPN_SDC_MODE)]} {
  set mode $::env(EVPN_SDC_MODE)
}

# ============================================================================
# core_clk
# ============================================================================

if {$mode in {func all}} {
  create_clock -name core_clk -period 933 [get_ports clk]
  set_clock_uncertainty -setup 28 [get_clocks core_clk]
} else {
  create_clock -name core_clk -period 10000 [get_ports clk]
  set_clock_uncertainty -setup 300 [get_clocks core_clk]
}
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM view is typical only, so its cells take 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ============================================================================
# Modes
# ============================================================================

# Each mode holds the test inputs at its own values.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]   ;# func: clock gates and flops in normal use
  set_case_analysis 0 [get_ports scan_en]     ;# func: flops capture their data input
}
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]   ;# shift: every clock gate passes every pulse
  set_case_analysis 1 [get_ports scan_en]     ;# shift: flops take their scan input
}
if {$mode eq "capture"} {
  set_case_analysis 1 [get_ports test_mode]   ;# capture: every clock gate passes every pulse
  set_case_analysis 0 [get_ports scan_en]     ;# capture: flops capture their data input
}

# ============================================================================
# Drivers and loads
# ============================================================================

# Timing views for the top are written without drivers (EVPN_VIEWS set),
# because write_timing_model counts an input's driver into every arc.
if {![info exists ::env(EVPN_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# A link register of the top stands at most 120 um of wire from a bank port
# (the bank's port edge plus the channel), about 140 ps buffered on M4 and M5
# at SS. An input arrives after that and 50 ps of clock to output; an output
# leaves that and 30 ps of setup to the top. The fastest clock to output of
# the top's registers, 20 ps at FF, is the input hold budget.
set link_wire  140
set link_in    [expr {50 + $link_wire}]
set link_out   [expr {$link_wire + 30}]
set link_hold  20

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Request link
set_input_delay  {*}$outside -max $link_in   [get_ports {req_valid req_data[*]}]
set_input_delay  {*}$outside -min $link_hold [get_ports {req_valid req_data[*]}]
set_output_delay {*}$outside -max $link_out  [get_ports req_credit]
set_output_delay {*}$outside -min 0          [get_ports req_credit]

# Response link
set_output_delay {*}$outside -max $link_out  [get_ports {rsp_valid rsp_write rsp_data[*]}]
set_output_delay {*}$outside -min 0          [get_ports {rsp_valid rsp_write rsp_data[*]}]

# Event link
set_output_delay {*}$outside -max $link_out  [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$outside -min 0          [get_ports {evt_valid evt_data[*]}]
set_input_delay  {*}$outside -max $link_in   [get_ports evt_credit]
set_input_delay  {*}$outside -min $link_hold [get_ports evt_credit]

# Aging
set_input_delay  {*}$outside -max $link_in   [get_ports {age_tick age_enable age_window[*] age_grant}]
set_input_delay  {*}$outside -min $link_hold [get_ports {age_tick age_enable age_window[*] age_grant}]
set_output_delay {*}$outside -max $link_out  [get_ports age_req]
set_output_delay {*}$outside -min 0          [get_ports age_req]

# Reset and sweep
set_input_delay  {*}$outside -max $link_in   [get_ports rst_n]
set_input_delay  {*}$outside -min $link_hold [get_ports rst_n]
set_output_delay {*}$outside -max $link_out  [get_ports init_done]
set_output_delay {*}$outside -min 0          [get_ports init_done]

# Test
set_input_delay  {*}$outside -max $link_in   [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay  {*}$outside -min $link_hold [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$outside -max $link_out  [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0          [get_ports {scan_out[*]}]
