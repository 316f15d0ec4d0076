# ----------------------------------------------------------------------------
# top_cts_post.tcl  The top's steps after the tree: the shared steps
# (cts_post.tcl), then the tap chains laid along their wires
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

source $::env(EVPN_TOP_CLOCK_TCL)

source $::env(FLOW_LIB)/cts_post.tcl
if {[top_clock::spread_taps] > 0} {
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
