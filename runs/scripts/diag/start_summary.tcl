# Failing setup endpoints of a top's tree database grouped by startpoint (buses
# folded), with the worst slack of each group, one corner a session (T27P, T27Q).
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
set counts [dict create]
set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 3000 -endpoint_path_count 1 -slack_max 0] {
  set start [get_full_name [get_property $path startpoint]]
  set s [get_property $path slack]
  regsub {\[[0-9]+\]} $start {[*]} start
  dict incr counts $start
  if {![dict exists $worst $start] || $s < [dict get $worst $start]} { dict set worst $start $s }
}
foreach k [lsort -command {apply {{a b} {upvar counts c; expr {[dict get $c $b] - [dict get $c $a]}}}} [dict keys $counts]] {
  puts [format "start %-60s endpoints %5d worst %8.1f" $k [dict get $counts $k] [dict get $worst $k]]
}
