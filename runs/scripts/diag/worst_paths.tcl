# Worst setup and hold endpoints, the three worst setup paths in full and
# the worst slacks and setup TNS on a routed database with a SPEF, at the
# one corner that the session loads (ORFS run: CORNERS=slow or fast).
# Inputs ODB_IN, SPEF_IN; a diagnostic between ECO rounds, not a check.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_IN)
set ::clock_tree_built 1
set ::evpn_one_corner 1
source $::env(EVPN_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_IN)
report_checks -path_delay max -group_path_count 15 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 8 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -digits 1 -fields {slew cap input_pins fanout}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
