# ----------------------------------------------------------------------------
# views.tcl  Abstract LEF and timing model of a partition
# ----------------------------------------------------------------------------

# One corner is loaded per session, because with several loaded every model
# gets the slow corner's clock to output. The SDC is read with EVPN_VIEWS
# set, so that no input driver is counted into the arcs.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)
# A routed database comes with its extracted parasitics and a built tree, so
# the port budgets count from the tree's mean arrival (the SDC reads
# ::clock_tree_built).
if {[info exists ::env(SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} elseif {[info exists ::env(TREE_BUILT)]} {
  # A database with its clock tree but not yet routed
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
} else {
  read_sdc $::env(SDC)
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

set name   $::env(DESIGN_NAME)
set corner $::env(CORNERS)
file mkdir $::env(VIEWS_DIR)

# The model keeps the source latency of the top, not its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(VIEWS_DIR)/${name}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$name.lef
  source $::env(FLOW_LIB)/abstract_lef.tcl
  puts "views: [abstract_lef::add_supply_taps $::env(VIEWS_DIR)/$name.lef 4.0 1.0] supply taps"
  puts "views: [abstract_lef::fill_obstructions $::env(VIEWS_DIR)/$name.lef] obstructions filled"
}
