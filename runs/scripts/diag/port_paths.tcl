# Worst setup slack from and to each group of the top's wide ports, and the
# full paths from desc_valid and ntf_ready, on a placed database (ideal
# clocks, the flow's SDC as read before the tree).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_IN)
source $::env(LAYER_PARASITICS_FILE)
source $::env(EVPN_SDC)
estimate_parasitics -placement
foreach from {desc_valid ntf_ready res_ready {desc_data[*]}} {
  set paths [find_timing_paths -from [get_ports $from] -path_delay max -group_path_count 1]
  foreach p $paths { puts [format "ports: from %s worst %.1f to %s" $from [get_property $p slack] [get_full_name [get_property $p endpoint]]] }
}
foreach to {desc_ready {res_data[*]} res_valid {ntf_data[*]} ntf_valid} {
  set paths [find_timing_paths -to [get_ports $to] -path_delay max -group_path_count 1]
  foreach p $paths { puts [format "ports: to %s worst %.1f from %s" $to [get_property $p slack] [get_full_name [get_property $p startpoint]]] }
}
report_checks -from [get_ports desc_valid] -path_delay max -format full -digits 1
report_checks -from [get_ports ntf_ready] -path_delay max -format full -digits 1
