# Slew, capacitance and fanout misses on a routed database with its final
# SPEF, at the corner the session loads (ORFS run: CORNERS=slow or fast).
# Inputs ODB_IN, SPEF_IN; a diagnostic ahead of a sign-off run, not a check.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_IN)
set ::clock_tree_built 1
set ::evpn_one_corner 1
source $::env(EVPN_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_IN)
report_check_types -max_slew -max_capacitance -violators -digits 4
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
