# The clock path from the clock port to u_bank3's and u_resolve's clock
# pins on a tree database: each buffer's input and output arrival and input
# slew at the slow corner.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_IN)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(EVPN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
source $::env(FLOW_LIB)/tree_trim.tcl
set block [ord::get_db_block]
foreach name {u_bank3 u_resolve} {
  set inst [$block findInst $name]
  set net [[$inst findITerm clk] getNet]
  set rows {}
  for {set i 0} {$i < 60} {incr i} {
    set drv ""
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set drv $it } }
    if {$drv eq ""} { break }
    set d [$drv getInst]
    set y [tree_trim::arrival [get_pins "[$d getName]/Y"]]
    set a [tree_trim::arrival [get_pins "[$d getName]/A"]]
    set sl [get_property [get_pins "[$d getName]/A"] slew_max]
    lappend rows [format "%s %s A %s Y %s slewA %s" [$d getName] [[$d getMaster] getName] $a $y $sl]
    set net [[$d findITerm A] getNet]
  }
  puts "$name: [tree_trim::arrival [get_pins $name/clk]]"
  foreach r [lreverse $rows] { puts "  $r" }
}
