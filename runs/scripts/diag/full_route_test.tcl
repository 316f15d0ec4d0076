# A test on T12U's filled database: a full global route (not incremental),
# then the detailed router over the routing that stands, to see whether the
# nine ECO clock nets that the incremental runs left without wires get
# wires this way. Input ODB_IN, output ODB_OUT; prints the nets of two or
# more pins still without a wire. A diagnostic, not a flow stage.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_IN)
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
set block [ord::get_db_block]
proc nowire {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend names [$net getName] }
  }
  return $names
}
puts "full_route_test: before: [llength [nowire]] nets without a wire: [nowire]"
remove_fillers
global_route -verbose
set route_args ""
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc [file join $::env(REPORTS_DIR) full_route_test_drc.rpt] -verbose 1 {*}$route_args
puts "full_route_test: after: [llength [nowire]] nets without a wire: [nowire]"
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ODB_OUT)
