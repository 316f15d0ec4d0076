# ----------------------------------------------------------------------------
# retry_route.tcl  Route again the nets that a routing report names
# ----------------------------------------------------------------------------
# A trial of the hold ECO's retry (flow/lib/eco_hold.tcl) on a database that
# its route left with violations: ODB_IN and its router report DRC_IN; the
# wires of every signal net named there are destroyed, a plain global route
# and the detailed router run, and the result goes to ODB_OUT.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
read_db $::env(ODB_IN)
set block [ord::get_db_block]
namespace eval eco_hold {}
# The report reader of flow/lib/eco_hold.tcl
proc eco_hold::drc_report {drc} {
  set violations 0
  set nets [dict create]
  if {[file exists $drc]} {
    set handle [open $drc]
    foreach line [split [read $handle] "\n"] {
      if {[string match "violation type:*" $line]} { incr violations }
      if {[string match "*srcs:*" $line]} {
        foreach {all name} [regexp -all -inline {net:(\S+)} $line] { dict set nets $name 1 }
      }
    }
    close $handle
  }
  return [list $violations [dict keys $nets]]
}
lassign [eco_hold::drc_report $::env(DRC_IN)] violations named
set nets 0
foreach name $named {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
  if {$net eq "NULL" || [$net isSpecial]} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr nets }
}
puts "retry_route: $violations violations in the report; wires of $nets of its [llength $named] nets destroyed"
remove_fillers
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
global_route
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc $::env(ODB_OUT).drc.rpt
detailed_route -output_drc $drc -verbose 1 {*}$route_args
lassign [eco_hold::drc_report $drc] left named
puts "retry_route: $left violations left"
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ODB_OUT)
