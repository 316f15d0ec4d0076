# core_clk and ctl_clk register clock arrivals at the slow corner, grouped
# by the clock gate (or register tree) above each register's leaf, against
# each clock's mean register arrival; on a top database with its tree.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_IN)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(EVPN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
source $::env(FLOW_LIB)/tree_trim.tcl
foreach clock {core_clk ctl_clk} {
  set mean [mean_clock_arrival $clock]
  set groups [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $inst ref_name]]} { continue }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [get_full_name [lindex $clocks 0]] ne $clock} { continue }
    set time [tree_trim::arrival $pin]
    if {$time eq ""} { continue }
    set head [tree_trim::domain_head [sta::sta_to_db_pin $pin]]
    dict lappend groups [$head getName] $time
  }
  puts [format "groups: %s mean %.1f ps" $clock $mean]
  set rows {}
  dict for {name times} $groups {
    set sorted [lsort -real $times]
    lappend rows [list [expr {[tree_trim::mean $times] - $mean}] $name [llength $times] [expr {[lindex $sorted 0] - $mean}] [expr {[lindex $sorted end] - $mean}]]
  }
  foreach row [lsort -real -index 0 $rows] {
    lassign $row off name count low high
    puts [format "groups:   %-50s %5d registers, mean %+7.1f, from %+7.1f to %+7.1f" $name $count $off $low $high]
  }
}
