# The partitions on a trunk of their own (partition_trunk.tcl) on a tree
# database before the post-tree steps, then their clock pins' arrival and
# slew at the slow corner. PT_SPAN (um), PT_MASTER, PT_LAYER (clock wires
# estimated on that layer, or empty) from the environment.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_IN)
source $::env(LAYER_PARASITICS_FILE)
if {$::env(PT_LAYER) ne ""} { set_wire_rc -clock -layer $::env(PT_LAYER) }
source $::env(FLOW_LIB)/tree_trim.tcl
source [file dirname [info script]]/partition_trunk.tcl
partition_trunk::run $::env(PT_SPAN) $::env(PT_MASTER)
set ::clock_tree_built 1
source $::env(EVPN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach p {u_bank0 u_bank1 u_bank2 u_bank3 u_resolve} {
  puts [format "pt: %s span %s %s %s: clk %.1f slew %.1f" $p $::env(PT_SPAN) $::env(PT_MASTER) $::env(PT_LAYER) [tree_trim::arrival [get_pins $p/clk]] [get_property [get_pins $p/clk] slew_max]]
}
