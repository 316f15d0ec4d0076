# flow/lib/leaf_split.tcl offline on a top database with its tree built:
# clock pins over 60 ps and slack at the slow corner before and after.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_IN)
set ::clock_tree_built 1
source $::env(EVPN_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
proc count_over {bound} {
  set n 0
  set worst 0
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} { continue }
    if {$slew > $bound} { incr n }
    if {$slew > $worst} { set worst $slew }
  }
  return [format "%d clock pins over %.0f ps, worst %.1f ps" $n $bound $worst]
}
puts "before: [count_over 60] / [count_over 50]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
source $::env(FLOW_LIB)/leaf_split.tcl
leaf_split::run $::env(BOUND)
detailed_placement
estimate_parasitics -placement
puts "after: [count_over 60] / [count_over 50]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
