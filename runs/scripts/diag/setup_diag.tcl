source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_IN)
set ::clock_tree_built 1
source $::env(EVPN_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
set ends [find_timing_paths -path_delay max -group_path_count 3000 -endpoint_path_count 1 -slack_max 0]
set found {}
foreach pe $ends { lappend found [list [get_property $pe slack] [get_full_name [get_property $pe startpoint]] [get_full_name [get_property $pe endpoint]]] }
set hist [dict create]
foreach f $found {
  lassign $f sl sp ep
  regsub {\[[0-9]+\]} $sp {[*]} spk; regsub {\[[0-9]+\].*$} $spk {} spk
  regsub {\[[0-9]+\].*$} $ep {} epk
  set spk [lindex [split $spk /] 0]/[lindex [split $spk /] 1]
  set epk [lindex [split $epk /] 0]/[lindex [split $epk /] 1]
  dict incr hist "$spk -> $epk"
}
puts "failing endpoints: [llength $found]"
foreach {k v} [lsort -stride 2 -index 1 -integer -decreasing $hist] { puts "group: $v $k" }
