# Late clock arrival at a few named pins of the top's tree, as tree_trim reads it
# and as OpenSTA reports it, with one corner (ONE=1, CORNERS=slow) or the flow's two (T27Q).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_IN)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set ::clock_tree_built 1
if {[info exists ::env(ONE)]} { set ::evpn_one_corner 1 }
source $::env(EVPN_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_LIB)/tree_trim.tcl
foreach p {clkbuf_regs_0_core_clk/A clkbuf_leaf_150_clk_regs/A {u_intake/group_tag[2]$_SDFFE_PN0P_/CLK} u_bank0/clk u_resolve/clk} {
  set pin [get_pins $p]
  puts "arr $p tree_trim [tree_trim::arrival $pin] max_rise [get_property $pin arrival_max_rise]"
}

