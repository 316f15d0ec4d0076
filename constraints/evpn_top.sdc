# ----------------------------------------------------------------------------
# evpn_top.sdc  Top-level timing constraints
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
set functional [expr {$mode in {func all}}]

# ============================================================================
# core_clk
# ============================================================================

if {$functional} {
  set core_period 933
  create_clock -name core_clk -period $core_period [get_ports clk]
  set_clock_uncertainty -setup 28 [get_clocks core_clk]
} else {
  set core_period 10000
  create_clock -name core_clk -period $core_period [get_ports clk]
  set_clock_uncertainty -setup 300 [get_clocks core_clk]
}
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ============================================================================
# ctl_clk
# ============================================================================

# Generated clock on an inner pin: the control clock gate passes every second
# core pulse, as ctl_clk_en asks, so ctl_clk rises on core edges 1 and 5 and
# falls on edge 2. In the test modes the gate passes every pulse and its
# registers run on core_clk.
if {$functional} {
  # ctl_clk: the control clock gate's output, every second core pulse
  create_generated_clock -name ctl_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_ctl_clock_gate.u_icg/GCLK]
  set_clock_uncertainty -setup 56 [get_clocks ctl_clk]
  set_clock_uncertainty -hold 8 [get_clocks ctl_clk]
}

# OCV
set_timing_derate -early 0.95
set_timing_derate -late  1.05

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

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set half_core [expr {$core_period / 2.0}]

# Descriptor, result and notification budgets hold in func. In the test modes
# every port has half the scan period.
if {$functional} {
  set descriptor   360
  set result       400
  set notification 450
} else {
  set descriptor   $half_core
  set result       $half_core
  set notification $half_core
}

# Descriptor
set_input_delay  {*}$core -max $descriptor [get_ports {desc_valid desc_data[*]}]
set_input_delay  {*}$core -min 0           [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core -max $descriptor [get_ports desc_ready]
set_output_delay {*}$core -min 0           [get_ports desc_ready]

# Result
set_output_delay {*}$core -max $result [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0       [get_ports {res_valid res_data[*]}]
set_input_delay  {*}$core -max $result [get_ports res_ready]
set_input_delay  {*}$core -min 0       [get_ports res_ready]

# Notification
set_output_delay {*}$core -max $notification [get_ports {ntf_valid ntf_data[*]}]
set_output_delay {*}$core -min 0             [get_ports {ntf_valid ntf_data[*]}]
set_input_delay  {*}$core -max $notification [get_ports ntf_ready]
set_input_delay  {*}$core -min 0             [get_ports ntf_ready]

# AXI4-Lite, half the control period
set axi_inputs  [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
                            axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]
                            axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
if {$functional} {
  set control [at_mean_arrival ctl_clk]
  set half_control [expr {$core_period}]
} else {
  set control $core
  set half_control $half_core
}
set_input_delay  {*}$control -max $half_control $axi_inputs
set_input_delay  {*}$control -min 0             $axi_inputs
set_output_delay {*}$control -max $half_control $axi_outputs
set_output_delay {*}$control -min 0             $axi_outputs

# In the test modes the control registers run on core_clk through the
# control clock gate, and the AXI inputs count from core_clk's mean port
# arrival. The merged flow mode times AXI against ctl_clk, so it holds the
# inputs against core_clk as well, for hold repair: flat timing of T10 read
# -47.3 ps of hold there in shift and capture at SS.
if {$mode eq "all"} {
  # AXI inputs: the test modes' hold relation in the merged flow mode
  set_input_delay -add_delay {*}$core -min 0 $axi_inputs
}

# The merged flow mode leaves the test inputs free, so it times them as the
# test modes do, over the 10 ns scan period, and not over one core period.
if {$mode eq "all"} {
  # test_mode, scan_en: test-mode paths of ten core periods in the merged flow mode
  set_multicycle_path -setup -end 10 -from [get_ports {test_mode scan_en}]
  # test_mode, scan_en: the hold check returns to the launching edge
  set_multicycle_path -hold -end 9 -from [get_ports {test_mode scan_en}]
}

# The scan inputs are timed over the scan period in func too. With scan_en
# at 0 no scan input reaches a register's output: sign-off's equivalence
# check, which holds scan_en and test_mode at 0, finds the layout equal to
# the RTL, in which the scan inputs drive nothing. Run T10 took eight hold
# buffers into the control reset synchronizer's scan input, which then read
# -185 ps of setup over one core period. A false path would leave the first
# scan input of each chain unconstrained.
if {$mode in {all func}} {
  # scan_in: scan-period paths, unread with scan_en at 0
  set_multicycle_path -setup -end 10 -from [get_ports {scan_in[*]}]
  # scan_in: the hold check returns to the launching edge
  set_multicycle_path -hold -end 9 -from [get_ports {scan_in[*]}]
}

# The scan outputs are read only in the test modes, over the 10 ns scan
# period. In func a chain's last register still drives its scan_out pin, but
# the pin carries no function there: the RTL ties the scan outputs low, and
# sign-off's equivalence check, which holds scan_en and test_mode at 0,
# lists them as inserted ports. Timed over one core period, the chains that
# end in the far banks missed by 193 ps in the top's placement of T22P
# (bank 3 stands about 700 um from the north pins).
if {$mode in {all func}} {
  # scan_out: scan-period paths, read only with test_mode at 1
  set_multicycle_path -setup -end 10 -to [get_ports {scan_out[*]}]
  # scan_out: the hold check returns to the launching edge
  set_multicycle_path -hold -end 9 -to [get_ports {scan_out[*]}]
}

# Control clock enable, half the core period
set_input_delay  {*}$core -max $half_core [get_ports ctl_clk_en]
set_input_delay  {*}$core -min 0          [get_ports ctl_clk_en]

# Test, half the core period
set_input_delay  {*}$core -max $half_core [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay  {*}$core -min 0          [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$core -max $half_core [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0          [get_ports {scan_out[*]}]

# ============================================================================
# Asynchronous resets
# ============================================================================

# Each reset enters its domain only through the first stage of its two-stage
# synchronizer. The path is bounded to one period of that domain, counted
# like the port budgets from the registers' mean clock arrival, and has no
# hold check, because the input is asynchronous. The bound keeps the clock
# latency: with -ignore_clock_latency it would still count the input delay
# from the mean arrival, and lose the whole insertion delay.
set_input_delay {*}$core -max $half_core [get_ports rst_n]
# rst_n: bounded to one core period into its synchronizer
set_max_delay $core_period -from [get_ports rst_n]
# rst_n: asynchronous, no hold check
set_false_path -hold -from [get_ports rst_n]

if {$functional} {
  set_input_delay {*}$control -max $half_control [get_ports ctl_rst_n]
  # ctl_rst_n: bounded to one control period into its synchronizer
  set_max_delay [expr {2 * $core_period}] -from [get_ports ctl_rst_n]
} else {
  set_input_delay {*}$core -max $half_core [get_ports ctl_rst_n]
  # ctl_rst_n: bounded to one period into its synchronizer
  set_max_delay $core_period -from [get_ports ctl_rst_n]
}
# ctl_rst_n: asynchronous, no hold check
set_false_path -hold -from [get_ports ctl_rst_n]

# ============================================================================
# Flow mode: hold checks between the two clocks
# ============================================================================

# The flow loads the slow and fast corners in one session, and this OpenSTA
# then takes ctl_clk's source latency, the core tree up to the control clock
# gate, from the slow corner at both (546.5 ps at each on the T4 tree). Every
# hold check from core_clk into ctl_clk read about 270 ps of false skew at
# the fast corner and took 7,444 hold buffers, and every check the other way
# was read too kindly. So the flow at both corners takes no hold check
# between the two clocks, and flow/lib/hold_fast.tcl, which loads the fast
# corner alone (::evpn_one_corner), repairs them after the tree. Sign-off's
# modes keep every check.
if {$mode eq "all" && ![info exists ::evpn_one_corner]} {
  # core_clk to ctl_clk, hold: flow at both corners only, repaired at the fast corner alone
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ctl_clk]
  # ctl_clk to core_clk, hold: flow at both corners only, repaired at the fast corner alone
  set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks core_clk]
}
