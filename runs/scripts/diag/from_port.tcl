# Worst setup endpoints from desc_valid and the worst paths from desc_valid and
# ntf_ready, one corner a session (T27Q).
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
report_checks -path_delay max -from [get_ports desc_valid] -group_path_count 8 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -from [get_ports desc_valid] -digits 1 -fields {input_pins fanout}
report_checks -path_delay max -from [get_ports ntf_ready] -digits 1 -fields {input_pins fanout}
report_checks -path_delay max -from [get_pins u_core_reset_sync.rst_out_n$_DFF_P_/CLK] -digits 1 -fields {input_pins fanout}
