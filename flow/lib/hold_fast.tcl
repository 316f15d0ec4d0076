# ----------------------------------------------------------------------------
# hold_fast.tcl  Hold repair at the fast corner alone, after the clock tree
# ----------------------------------------------------------------------------

# At the top the flow's session loads the slow and fast corners together,
# where this OpenSTA times ctl_clk's source latency at the slow corner in both,
# so the flow mode of the SDC takes no hold check between core_clk and
# ctl_clk. This session loads the fast corner alone, where that latency is
# timed right, reads the SDC with those checks (::evpn_one_corner) and repairs
# hold. Input ODB_IN, output ODB_OUT (the clock tree stage's result,
# rewritten in place). Setup at the slow corner is repaired again at global
# routing.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
if {$::env(CORNERS) ne "fast"} {
  error "hold_fast: CORNERS is '$::env(CORNERS)', this stage loads the fast corner alone"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_IN)

# Parasitics first: the SDC's port budgets take a reference register at the
# mean clock arrival when it is read. Read with no wire delays, core_clk's
# reference stood 9.2 ps ahead of the one read with them (preview T26P).
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set ::clock_tree_built 1
set ::evpn_one_corner 1
source $::env(EVPN_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

puts "hold_fast: before"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# Private hold chains ahead of the loads that the level names
# (EVPN_HOLD_LOCAL, EVPN_HOLD_LOCAL_CHAIN buffers each). The repair mends a
# miss on a shared net at its driver, which delays every other load too.
if {[env_var_exists_and_non_empty EVPN_HOLD_LOCAL]} {
  set serial 0
  foreach name $::env(EVPN_HOLD_LOCAL) {
    set pin [get_pins $name]
    for {set index 0} {$index < $::env(EVPN_HOLD_LOCAL_CHAIN)} {incr index} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $pin] \
        -load_pins $pin -buffer_name hold_local_[incr serial]
    }
    puts "hold_fast: $::env(EVPN_HOLD_LOCAL_CHAIN) buffers ahead of $name"
  }
  estimate_parasitics -placement
}

log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "hold_fast: after"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1
write_db $::env(ODB_OUT)
