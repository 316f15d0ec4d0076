# Register clock arrivals grouped by top module (minimum, median, maximum) and the
# worst hold path into u_regs, one corner a session (T26P).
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
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set groups [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set inst [$pin instance]
  set name [get_full_name $inst]
  set clocks x
  set a [get_property $pin arrival_max_rise]
  if {$a eq "" || $a eq "INF"} continue
  set mod [lindex [split $name "/."] 0]
  dict lappend groups "$clocks $mod" $a
}
dict for {k v} $groups {
  set v [lsort -real $v]
  set n [llength $v]
  puts [format "%-40s n %5d min %7.1f med %7.1f max %7.1f" $k $n [lindex $v 0] [lindex $v [expr {$n/2}]] [lindex $v end]]
}
report_checks -path_delay min -to [get_pins u_regs/w_data[31]$_DFFE_PP_/D] -format full_clock_expanded -digits 1
