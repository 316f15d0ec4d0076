# ----------------------------------------------------------------------------
# resolve.sdc  Resolution partition timing constraints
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

# The SRAM views are typical only, so their cells take 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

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

# The intake and output registers of the top stand in the west strip beside
# resolve, and the reorder buffer east of it on the spine, at most 120 um of
# wire from a port, about 140 ps buffered on M4 at SS. An input arrives after
# that and 50 ps of clock to output; an output leaves that and 30 ps of setup
# to the top. The fastest clock to output of the top's registers, 20 ps at FF,
# is the input hold budget. The table SRAMs latch some inputs directly, so
# their setup sits inside the input budget's remainder.
set link_wire  140
set link_in    [expr {50 + $link_wire}]
set link_out   [expr {$link_wire + 30}]
set link_hold  20

# The reorder-buffer head comes from the buffer's own registers, across the
# spine in repeated wire: 163 ps from their clock pin to this edge at FF and
# about 340 ps at SS (hd_data[21], flat timing of run T14C). At the 20 ps
# hold budget this level put about 130 ps of hold buffers (at SS) ahead of
# the aliasing-group SRAMs, which latch hd_data directly, and flat timing
# missed setup by 33.3 ps there. These inputs therefore get budgets of their
# own. The top is held to them through this level's timing views.
set head_in    250
set head_hold  100

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Intake slot
set_input_delay  {*}$outside -max $link_in   [get_ports {in_valid in_kind[*] in_tag[*] in_data[*]}]
set_input_delay  {*}$outside -min $link_hold [get_ports {in_valid in_kind[*] in_tag[*] in_data[*]}]
set_output_delay {*}$outside -max $link_out  [get_ports {lk_valid lk_learn}]
set_output_delay {*}$outside -min 0          [get_ports {lk_valid lk_learn}]

# Configuration
set_input_delay  {*}$outside -max $link_in   [get_ports {cfg_engine[*] cfg_digest[*]}]
set_input_delay  {*}$outside -min $link_hold [get_ports {cfg_engine[*] cfg_digest[*]}]

# Reorder-buffer head
set_input_delay  {*}$outside -max $head_in   [get_ports {hd_valid hd_tag[*] hd_data[*]}]
set_input_delay  {*}$outside -min $head_hold [get_ports {hd_valid hd_tag[*] hd_data[*]}]

# Result
set_output_delay {*}$outside -max $link_out  [get_ports {rs_valid rs_data[*]}]
set_output_delay {*}$outside -min 0          [get_ports {rs_valid rs_data[*]}]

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
