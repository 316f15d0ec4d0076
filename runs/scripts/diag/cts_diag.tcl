# Worst slacks, the 40 worst setup and hold endpoints and one path of each in full,
# partition clock pins and the spread of register clock arrivals, on a top's tree
# database, one corner a session (ORFS run, CORNERS=slow), placement parasitics (T26P).
# After-tree diagnosis of a top preview at one corner (placement parasitics)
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
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -digits 1 -format full_clock_expanded -fields {input_pins}
report_checks -path_delay max -digits 1 -format full_clock_expanded -fields {input_pins}
foreach inst [get_cells -filter "ref_name =~ mac_bank*"] { puts "block [get_full_name $inst] clk arrival [get_property [get_pins [get_full_name $inst]/clk] arrival_max_rise]" }
foreach inst [get_cells -filter "ref_name == resolve"] { puts "block [get_full_name $inst] clk arrival [get_property [get_pins [get_full_name $inst]/clk] arrival_max_rise]" }
set arr {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  if {[string match DFF* $ref] || [string match SDF* $ref]} {
    set a [get_property $pin arrival_max_rise]
    if {$a ne "" && $a ne "INF"} { lappend arr $a }
  }
}
set arr [lsort -real $arr]
set n [llength $arr]
puts "register clock arrivals: $n, min [lindex $arr 0], 10% [lindex $arr [expr {$n/10}]], median [lindex $arr [expr {$n/2}]], 90% [lindex $arr [expr {$n*9/10}]], max [lindex $arr end]"
