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

# M1 to M5 are obstructed from edge to edge. M6 holds only the supply pins,
# which the top joins from M7, so its obstruction is taken out and the top
# may route on M6 between the straps; the pins themselves stay as shapes.
if {$corner eq "slow"} {
  set lef $::env(VIEWS_DIR)/$name.lef
  write_abstract_lef -bloat_occupied_layers $lef
  # Signals route no higher than M5 in a partition (MAX_ROUTING_LAYER).
  if {$::env(MAX_ROUTING_LAYER) ne "M5"} {
    error "views: the M6 obstruction is taken out only where signals stop at M5"
  }
  set handle [open $lef]
  set text [read $handle]
  close $handle
  set before [string length $text]
  if {![regsub {\n    LAYER M6 ;\n(     RECT [^\n]*\n)+} $text "\n" text]} {
    error "views: no M6 obstruction found in $lef"
  }
  set handle [open $lef w]
  puts -nonewline $handle $text
  close $handle
  puts "views: M6 obstruction taken out of $lef ([expr {$before - [string length $text]}] characters)"
}
