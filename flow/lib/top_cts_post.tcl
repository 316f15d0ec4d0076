# ----------------------------------------------------------------------------
# top_cts_post.tcl  The top's steps after the tree: the shared steps
# (cts_post.tcl), then the tap chains laid along their wires, the tree
# trimmed again, the port registers' leaves against each clock's mean, and
# timing repaired again
# ----------------------------------------------------------------------------

# The top's POST_CTS_TCL. ORFS sources it inside a procedure; the shared
# steps that it sources keep their own globals.
#
# tree_trim::retap moves a late pin up the tree and puts its delay buffers
# at that pin, so the first buffer's input wire runs from the tap net's
# driver, far up the tree, to the pin. At 21e4541 such an input
# (tree_trim_clkbuf_3_0__f_ctl_clk_regs_tap_0/A) read 436.4 ps of slew at
# SS against 320 in the sign-off run, and leaf_split.tcl, which reads
# register and gate clock pins only, does not see it. Once the shared steps
# are done, each chain's buffers stand evenly along the line from the tap
# net's driver to the pin (top_clock::spread_taps).
#
# A chain laid out is faster than one at its pin: on P49's tree the control
# clock's registers then came about 70 ps earlier than tree_trim had put
# them, so tree_trim runs once more. Then the port registers' leaves move
# against each clock's mean arrival, read as sign-off reads port skew
# (top_clock::balance_ports): on P49's trimmed tree the port registers of
# core_clk stood from 100.7 ps before the mean to 22.4 ps after it, and an
# early port register takes the derates' whole loss on an input path. The
# SDC is read again, since the budgets' reference register may have moved,
# and timing is repaired again.
#
# Before each trim and before the port leaves, a clock wire whose far pin
# (a buffer, gate or partition clock pin) reads over 150 ps of slew at SS
# gets a repeater halfway (top_clock::repeat_long_wires): on P49B's tree
# the control clock gate hung on the tree builder's delay chain 290 um
# away and read 356.3 ps; with the repeater, 106.3 ps. On P49's placement the shared steps'
# repair ended at -87.0 ps of setup at SS and the chains laid out left
# -96.7 ps; with the steps below and the second repair, -57.8 ps
# (runs/twentieth_pass.rst).

source $::env(EVPN_TOP_CLOCK_TCL)

source $::env(FLOW_LIB)/cts_post.tcl
top_clock::spread_taps
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
top_clock::repeat_long_wires 150.0
detailed_placement
estimate_parasitics -placement
tree_trim::run
detailed_placement
top_clock::spread_taps
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
top_clock::repeat_long_wires 150.0
detailed_placement
top_clock::balance_ports
top_clock::spread_taps
detailed_placement
source $::env(EVPN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
