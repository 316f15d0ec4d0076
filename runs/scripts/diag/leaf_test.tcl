source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_IN)
set ::clock_tree_built 1
source $::env(EVPN_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
source /work/t9/flow/lib/tree_trim.tcl
sta::worst_slack_cmd max
set block [ord::get_db_block]
set port [[$block findBTerm clk] getNet]
proc dist {tag} {
  set h [dict create]
  foreach root [ord::get_db_block] {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_regs_* [$inst getName]]} continue
    foreach e [tree_trim::register_leaves $inst] {
      set a [tree_trim::leaf_arrival [lindex $e 0]]
      if {$a eq ""} continue
      dict incr h [expr {int($a/25)*25}]
    }
  }
  puts "dist $tag: [lsort -integer -stride 2 $h]"
}
dist before
set env(EVPN_TREE_LEAVES) 1
for {set pass 1} {$pass <= 2} {incr pass} {
  tree_trim::balance_leaves 793.1 17.0 $port
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  dist "after $pass"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
