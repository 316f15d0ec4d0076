# One port path with its clocks expanded and the core reset synchronizer's worst
# path, one corner a session (T27Q). Stopped at the reset line: a pin name with
# a dollar sign needs braces.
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
report_checks -path_delay max -from [get_ports desc_valid] -to [get_pins {u_intake/group_tag[2]$_SDFFE_PN0P_/D}] -format full_clock_expanded -digits 1
set p [get_pins {u_core_reset_sync.rst_out_n$_DFF_P_/CLK}]
report_checks -path_delay max -from $p -digits 1 -fields {input_pins fanout}
# port registers' clock arrivals
foreach port {desc_valid desc_ready res_valid res_ready ntf_valid ntf_ready} {
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports $port]]] { puts "port $port pin [get_full_name $pin]" }
}
set arr {}
foreach pin [get_pins -hierarchical u_intake/*/CLK] { set a [get_property $pin arrival_max_rise]; if {$a ne ""} {lappend arr [list $a [get_full_name $pin]]} }
set arr [lsort -real -index 0 $arr]
puts "u_intake CLK pins [llength $arr]: [lrange $arr 0 3] ... [lrange $arr end-3 end]"
