# Hold paths from the core reset synchronizer's output at the fast corner alone, on
# a top tree database before the fast corner's hold stage (T27Q).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_IN)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set ::clock_tree_built 1
set ::evpn_one_corner 1
source $::env(EVPN_SDC)
set_propagated_clock [all_clocks]
set from [get_pins {u_core_reset_sync.rst_out_n$_DFF_P_/CLK}]
report_checks -path_delay min -from $from -group_path_count 12 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -from $from -digits 1 -format full_clock_expanded
