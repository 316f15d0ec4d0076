# ----------------------------------------------------------------------------
# eco_hold.tcl  Hold ECO on the routed database: buffers, routed incrementally
# ----------------------------------------------------------------------------

# Runs last in the final stage of the levels that name it (EVPN_ECO_HOLD_TCL),
# after the timing ECO's slew and hold swaps, on the filled database. The
# routed ECO before it splits clock leaves and routes every net again, and
# what that moves is repaired by swaps alone, which cannot add delay where a
# path has no cell to slow: F6 mac_bank's whole sign-off run read -11.9 ps of
# hold at FF on a scan link (u_write_buffer/pending_data[107] QN straight
# into pending_data[113] SI, behind a leaf split by the routed ECO). Here
# each endpoint whose hold slack at a loaded corner is under
# EVPN_ECO_HOLD_TARGET ps (6: the flow read F6's miss 2.3 ps better than
# sign-off did) gets BUFx2 cells ahead of its pin, one more each round while
# it stays under, at most EVPN_ECO_HOLD_CHAIN of them, where its setup slack
# is at least EVPN_ECO_HOLD_SETUP ps (100). Only the new cells are placed,
# and only the nets whose pins changed are routed again, globally and in
# detail, over the routing that stands. With EVPN_ECO_HOLD_REPAIR (a margin
# in percent), a design repair on the routed parasitics comes first.
#
# Two steps, each in a session of its own, since extraction drops the
# router's patches from the database that it reads:
#   EVPN_ECO_HOLD_STEP=find  extracts, lists the endpoints in ODB_OUT.holds
#                            and writes the parasitics to ODB_OUT.spef;
#   EVPN_ECO_HOLD_STEP=edit  reads ODB_IN and those parasitics, inserts the
#                            buffers, routes, writes ODB_OUT.
# The report goes to the log, with the endpoints still under the target
# after the last round. The stage stops if setup gets worse or if the list
# names a pin that the database lacks.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_IN)
set ::clock_tree_built 1
source $::env(EVPN_SDC)
set_propagated_clock [all_clocks]

namespace eval eco_hold {
  variable target [expr {[info exists ::env(EVPN_ECO_HOLD_TARGET)] ? $::env(EVPN_ECO_HOLD_TARGET) : 6.0}]
  variable setup  [expr {[info exists ::env(EVPN_ECO_HOLD_SETUP)] ? $::env(EVPN_ECO_HOLD_SETUP) : 100.0}]
  variable chain  [expr {[info exists ::env(EVPN_ECO_HOLD_CHAIN)] ? $::env(EVPN_ECO_HOLD_CHAIN) : 4}]
  variable buffer BUFx2_ASAP7_75t_R
  variable list_file "$::env(ODB_OUT).holds"
  variable spef_file "$::env(ODB_OUT).spef"
  variable count 0
}

proc eco_hold::summary {label} {
  puts [format "eco_hold: %s: setup WNS %.1f ps, hold WNS %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Database terminals of the endpoints under the target, with their slack.
# Path ends are read and dropped before any other query.
proc eco_hold::misses {} {
  variable target
  set found {}
  foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                  -slack_max $target] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} { continue }
    lappend found [list $pin [get_property $path slack]]
  }
  set misses {}
  foreach entry $found {
    lassign $entry pin slack
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} { error "eco_hold: no database pin for [get_full_name $pin]" }
    lappend misses [list $iterm $slack [get_property $pin slack_max] [get_full_name $pin]]
  }
  return $misses
}

set step [expr {[info exists ::env(EVPN_ECO_HOLD_STEP)] ? $::env(EVPN_ECO_HOLD_STEP) : ""}]

# ============================================================================
# find
# ============================================================================

if {$step eq "find"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $eco_hold::spef_file
  read_spef $eco_hold::spef_file
  eco_hold::summary "found"
  set handle [open $eco_hold::list_file w]
  set kept 0
  foreach miss [eco_hold::misses] {
    lassign $miss iterm slack setup name
    if {$setup eq "" || $setup eq "INF" || $setup < $eco_hold::setup} {
      puts [format "eco_hold: hold at %s: %.1f ps, left, setup slack %s ps" $name $slack $setup]
      continue
    }
    puts $handle [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slack $setup]
    puts [format "eco_hold: hold at %s: %.1f ps, setup slack %.1f ps" $name $slack $setup]
    incr kept
  }
  close $handle
  puts "eco_hold: $kept endpoints under $eco_hold::target ps listed in $eco_hold::list_file"
  exit 0
}

if {$step ne "edit"} {
  error "eco_hold: EVPN_ECO_HOLD_STEP must be find or edit, not '$step'"
}

# ============================================================================
# edit
# ============================================================================

read_spef $eco_hold::spef_file
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
eco_hold::summary "before"

set block [ord::get_db_block]
set listed {}
set handle [open $eco_hold::list_file]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq ""} { continue }
  lassign $line inst_name mterm_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "eco_hold: no instance $inst_name" }
  set iterm [$inst findITerm $mterm_name]
  if {$iterm eq "NULL"} { error "eco_hold: no pin $mterm_name on $inst_name" }
  lappend listed $iterm
}
close $handle
puts "eco_hold: [llength $listed] endpoints listed"

set repair_margin [expr {[info exists ::env(EVPN_ECO_HOLD_REPAIR)] ? $::env(EVPN_ECO_HOLD_REPAIR) : ""}]
if {[llength $listed] == 0 && $repair_margin eq ""} {
  write_db $::env(ODB_OUT)
  file delete $eco_hold::spef_file
  puts "eco_hold: nothing to do"
  exit 0
}

remove_fillers
global_route -start_incremental

set eco_hold::master [[ord::get_db] findMaster $eco_hold::buffer]
if {$eco_hold::master eq "NULL"} { error "eco_hold: no master $eco_hold::buffer" }
set eco_hold::new_insts {}
set eco_hold::touched [dict create]
set chains [dict create]

# One buffer ahead of a pin, at the pin (the detailed placer legalizes it).
proc eco_hold::insert {iterm} {
  variable master
  variable new_insts
  variable touched
  variable count
  set block [ord::get_db_block]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inst [odb::dbInst_create $block $master "eco_hold_$count"]
  set net [odb::dbNet_create $block "eco_hold_net_$count"]
  incr count
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend new_insts $inst
  set old [$iterm getNet]
  dict set touched [$old getName] 1
  $iterm disconnect
  $iterm connect $net
  [$inst findITerm A] connect $old
  [$inst findITerm Y] connect $net
  $net setSigType SIGNAL
  dict set touched [$net getName] 1
}

# Design repair first, where the level asks (EVPN_ECO_HOLD_REPAIR, a margin
# in percent on slew and capacitance), on the routed parasitics: the top has
# no other repair after its global routing, and T10's final database read
# 396.3 ps of slew at SS against 320 ps at four pins. Resized and new cells
# are placed again, and every net on their pins is routed again.
if {$repair_margin ne ""} {
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_design -slew_margin $repair_margin -cap_margin $repair_margin
  set repaired 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} { continue }
    lappend eco_hold::new_insts $inst
    incr repaired
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set eco_hold::touched [$net getName] 1 }
    }
  }
  puts "eco_hold: design repair with a $repair_margin % margin: $repaired cells sized or added"
  eco_hold::summary "after the design repair"
}

set open $listed
for {set round 1} {$round <= $eco_hold::chain && [llength $open] > 0} {incr round} {
  foreach iterm $open {
    eco_hold::insert $iterm
    dict incr chains "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set left {}
  foreach miss [eco_hold::misses] {
    lassign $miss iterm slack setup name
    if {[lsearch -exact $listed $iterm] >= 0} {
      lappend left $iterm
      puts [format "eco_hold: round %d: %s still %.1f ps" $round $name $slack]
    }
  }
  set open $left
  eco_hold::summary "round $round"
}
# Endpoints still under the target after the last round keep their buffers
# and are reported; sign-off judges them.
foreach iterm $open {
  puts "eco_hold: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] still under $eco_hold::target ps after $eco_hold::chain buffers"
}
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_after < $setup_before - 1.0} {
  error [format "eco_hold: setup WNS %.1f ps before the buffers, %.1f ps after" $setup_before $setup_after]
}
dict for {name n} $chains {
  puts "eco_hold: $name: $n buffers"
}

# Only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_hold::new_insts $inst] >= 0} { continue }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# The nets whose pins changed lose their wires and are routed again.
foreach name [dict keys $eco_hold::touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco_hold: net $name is gone" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco_hold: [dict size $eco_hold::touched] nets routed again"
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) eco_hold_congestion.rpt]

set drc [file join $::env(REPORTS_DIR) eco_hold_drc.rpt]
# The flow's detailed routing arguments (scripts/detail_route.tcl of the
# flow scripts), as flow/lib/eco_route.tcl passes them.
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $drc -verbose 1 {*}$route_args
set violations 0
if {[file exists $drc]} {
  set handle [open $drc]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} { incr violations }
  }
  close $handle
}
# Violations left stand in the database for sign-off's routing and layout
# checks to read.
puts "eco_hold: $violations routing violations left (report $drc)"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ODB_OUT)
file delete $eco_hold::spef_file
set buffers 0
dict for {name n} $chains { incr buffers $n }
puts "eco_hold: $buffers hold buffers at [dict size $chains] endpoints, [llength $eco_hold::new_insts] new or resized cells in all, written"
