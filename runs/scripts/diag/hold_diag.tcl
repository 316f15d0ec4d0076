source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_IN)
set ::clock_tree_built 1
set ::evpn_one_corner 1
source $::env(EVPN_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
report_worst_slack -min -digits 1
set ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max 0]
set hist [dict create]
set rows {}
foreach pe $ends {
  set s [get_property $pe slack]
  set sp [get_property $pe startpoint]
  set ep [get_property $pe endpoint]
  set sc [get_name [get_property $pe startpoint_clock]]
  set ec [get_name [get_property $pe endpoint_clock]]
  set epn [get_full_name $ep]
  set pin [lindex [split $epn /] end]
  set key "$sc->$ec $pin"
  dict incr hist $key
  lappend rows [list $s [get_full_name $sp] $epn $sc $ec]
}
dict for {k v} $hist { puts "hist: $k $v" }
foreach r [lrange [lsort -real -index 0 $rows] 0 30] { puts "row: $r" }
report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 1 -group_path_count 3
