# The clock path to one register's clock pin, with input pins, at the corner
# the session loads (ORFS run: CORNERS=...), on a routed database with its
# SPEF. Inputs ODB_IN, SPEF_IN, PIN (the clock pin). A diagnostic.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_IN)
set ::clock_tree_built 1
set ::evpn_one_corner 1
source $::env(EVPN_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_IN)
report_checks -path_delay min -to [get_pins $::env(PIN)] -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 1
report_net -digits 3 [get_nets -of_objects [get_pins clkbuf_leaf_24_clk_regs/A]]
