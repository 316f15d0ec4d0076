# ----------------------------------------------------------------------------
# eco_survey.tcl  Setup survey of a routed top: resizes for one ECO round
# ----------------------------------------------------------------------------

# A diagnostic, not a flow step. The top's later ECO rounds
# (flow/lib/eco_round.sh) apply named edits chosen on one layout, and a top
# built again from synthesis leaves them out by their layout print. This
# survey asks whether the resizer can choose such edits on the layout at
# hand: it loads the slow corner alone (the SDC read for one corner), reads
# the final report's parasitics, lets repair_timing size cells up on the
# setup misses, and writes the resizes that it made as a round file for
# flow/lib/eco_round.sh (EVPN_ECO_HOLD_RESIZE, with the layout's print). The
# database is never written.
#
# Run on T10M's final database (run as an ORFS 'run' target with
# CORNERS=slow, 3 threads; runs/tenth_pass.rst, eleventh pass record):
# setup -9.8 ps, TNS -124.4 ps; four resizes, -8.3 ps and -81.7 ps on the
# resizer's estimates. Its unbuffer move, which the hand-chosen rounds
# relied on (buffers taken out of the slot_valid paths), stopped the
# session with signal 11 in Resizer::stitchTrees, and every move stopped
# it in GlobalRouter::addDirtyNet until the global router's incremental
# mode was started first.
#
# Input ODB_IN and SPEF_IN; output ROUND_OUT, or no file where the survey
# finds no edit. EVPN_ECO_SURVEY_MARGIN (ps, 5) is the resizer's margin.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "eco_survey: CORNERS '$::env(CORNERS)': load the slow corner alone"
}
read_db $::env(ODB_IN)
source $::env(FLOW_LIB)/layout_print.tcl
set print [layout_print::of_block [ord::get_db_block]]
set ::clock_tree_built 1
set ::evpn_one_corner 1
source $::env(EVPN_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_IN)
# Wire values for the resizer's estimates of the nets that it changes.
source $::env(LAYER_PARASITICS_FILE)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
file delete $::env(ROUND_OUT)

set margin [expr {[info exists ::env(EVPN_ECO_SURVEY_MARGIN)] ? $::env(EVPN_ECO_SURVEY_MARGIN) : 5.0}]
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set wns_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns_before [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "eco_survey: layout %s, setup WNS %.1f ps, TNS %.1f ps at the slow corner" $print $wns_before $tns_before]
if {$wns_before >= $margin} {
  puts "eco_survey: setup met with the $margin ps margin; no round"
  exit 0
}

# The resizer tells the global router of each change; without its
# incremental mode started, the first resize stopped the session (signal 11
# in GlobalRouter::addDirtyNet on T10M's final database).
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
global_route -start_incremental
repair_timing -setup -setup_margin $margin -sequence sizeup -skip_last_gasp -verbose

set resizes {}
set bypasses {}
dict for {name master} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {![string match BUF* $master]} { error "eco_survey: $name ($master) gone, and it is no buffer" }
    lappend bypasses $name
    continue
  }
  set now [[$inst getMaster] getName]
  if {$now ne $master} { lappend resizes "$name=$now" }
}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    error "eco_survey: the resizer added [$inst getName]; the round takes no new cell"
  }
}
set wns_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns_after [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "eco_survey: %d resizes, %d buffers taken out; setup WNS %.1f ps, TNS %.1f ps on the resizer's estimates" \
  [llength $resizes] [llength $bypasses] $wns_after $tns_after]
if {[llength $resizes] + [llength $bypasses] == 0} {
  puts "eco_survey: no edit found; no round"
  exit 0
}

# Names go out as the database holds them, escapes and all, between single
# quotes; eco_hold.tcl splits them on blanks.
foreach name [concat $resizes $bypasses] {
  if {[string first ' $name] >= 0 || [string first " " $name] >= 0} { error "eco_survey: cell name $name cannot be quoted" }
}
set file [open $::env(ROUND_OUT) w]
puts $file "# ECO round written by flow/lib/eco_survey.tcl (generated; not edited by hand)"
puts $file [format "# from %s: setup WNS %.1f ps, TNS %.1f ps at the slow corner; on the resizer's estimates %.1f ps, %.1f ps" \
  [file tail $::env(ODB_IN)] $wns_before $tns_before $wns_after $tns_after]
puts $file "ROUND_LAYOUT_PRINT=$print"
puts $file "EVPN_ECO_HOLD_RESIZE='[join $resizes " "]'"
puts $file "EVPN_ECO_HOLD_BYPASS='[join $bypasses " "]'"
puts $file "EVPN_ECO_HOLD_ACCEPT=20"
close $file
puts "eco_survey: round written to $::env(ROUND_OUT)"
