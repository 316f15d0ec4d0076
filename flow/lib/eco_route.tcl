# ----------------------------------------------------------------------------
# eco_route.tcl  Routed ECO: ties, hold links, clock-pin slew, supply links
# ----------------------------------------------------------------------------

# Runs in the final stage after the threshold-voltage swaps (eco_vt.tcl), on
# the filled database, for the levels that name it (EVPN_ECO_ROUTE_TCL).
# Four kinds of edit, each found on the routed and extracted database:
#
# - Tie nets. The floorplan gives every tie load a tie cell of its own, but
#   the placer's buffer removal then joins the loads of a buffered constant
#   onto one tie: on run F5 of mac_bank one TIELO drove 25 pins over 130 um,
#   and sign-off read 0.4068 ns of slew at 17 of them against 0.32. Every
#   load of a tie net but the nearest gets a tie cell of its own beside it.
# - Hold. Each endpoint that misses hold at a loaded corner by less than
#   EVPN_ECO_HOLD_MARGIN ps gets one buffer ahead of its pin, where its setup
#   slack is at least EVPN_ECO_HOLD_SETUP ps.
# - Clock-pin slew. A register clock pin whose slew at the slow corner is
#   over EVPN_ECO_CLOCK_SLEW ps (60; sign-off's bound is 60 ps at the typical
#   corner, and F5 mac_bank's worst pin read 78.3 ps there and 83.6 ps at
#   the slow corner) has its leaf net split (flow/lib/leaf_part.tcl): the
#   pins over the bound are grouped by distance (EVPN_ECO_CLOCK_GROUP um,
#   15), and the register clock pins nearer to a group's centre than to
#   the driver get a clock buffer of the driver's size, placed beside the
#   driver and driven from the driver's input net. Before that, a pin whose
#   own leaf driver stands far off moves to a nearer leaf of the same tree
#   (flow/lib/leaf_part.tcl, leaf_part::reattach).
# - Supply links beside SRAM pins (where EVPN_ECO_LINK_CLEAR is set, in um).
#   flow/lib/pdn_post.tcl runs an M4 link through each gap above an SRAM,
#   across the core, cut 48 nm short of the SRAM bodies beside it. Where such
#   a link passes an SRAM's pin edge at the height of its pins, it takes the
#   pins' only way out on M4: resolve's detailed routing of run F5 ended with
#   13 violations, all shorts and spacing between links and SRAM pin nets
#   there. A link end at such an edge is pulled back to EVPN_ECO_LINK_CLEAR
#   from it, and its vias in the piece taken out go.
#
# Only new cells are placed; every other cell is locked while the detailed
# placer runs. Then every signal net is routed again, globally and in detail,
# with the flow's settings, and a design repair on the global routes (slew
# and capacitance, with a margin) comes between the two. Fillers are taken out first and put back last.
# Input ODB_IN, output ODB_OUT; the report goes to the log, with the number
# of routing violations left.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_IN)
set ::clock_tree_built 1
source $::env(EVPN_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

source $::env(FLOW_LIB)/leaf_part.tcl

namespace eval eco_route {
  variable hold_margin [expr {[info exists ::env(EVPN_ECO_HOLD_MARGIN)] ? $::env(EVPN_ECO_HOLD_MARGIN) : 3.0}]
  variable hold_setup  [expr {[info exists ::env(EVPN_ECO_HOLD_SETUP)] ? $::env(EVPN_ECO_HOLD_SETUP) : 40.0}]
  variable clock_slew  [expr {[info exists ::env(EVPN_ECO_CLOCK_SLEW)] ? $::env(EVPN_ECO_CLOCK_SLEW) : 60.0}]
  variable clock_group [expr {[info exists ::env(EVPN_ECO_CLOCK_GROUP)] ? $::env(EVPN_ECO_CLOCK_GROUP) : 15.0}]
  variable clock_reach [expr {[info exists ::env(EVPN_ECO_CLOCK_REACH)] ? $::env(EVPN_ECO_CLOCK_REACH) : 30.0}]
  variable hold_buffer BUFx2_ASAP7_75t_R
  variable new_insts {}
  variable touched [dict create]
  variable count 0
}

proc eco_route::extract {} {
  variable corner_defined
  if {![info exists corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set corner_defined 1
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join [file dirname $::env(ODB_OUT)] eco_route.spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
}

proc eco_route::center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A new cell of a master, placed at a point (the detailed placer legalizes it).
proc eco_route::new_inst {master_name prefix x y} {
  variable new_insts
  variable count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "eco_route: no master $master_name" }
  set name "eco_${prefix}_$count"
  incr count
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend new_insts $inst
  return $inst
}

proc eco_route::touch {net} {
  variable touched
  dict set touched [$net getName] $net
}

# Moves load pins from their net to a new net driven by a new cell's output.
proc eco_route::split {loads inst out_pin prefix signal_type} {
  variable count
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block "eco_${prefix}_net_$count"]
  incr count
  $net setSigType $signal_type
  foreach iterm $loads {
    eco_route::touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm $out_pin] connect $net
  eco_route::touch $net
  return $net
}

# ============================================================================
# Measures before the edits
# ============================================================================

eco_route::extract
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco_route: before: setup WNS %.1f ps, hold WNS %.1f ps" $setup_before $hold_before]

# Design repair on the routed parasitics, ahead of the edits. The global
# routes of the new routing read no slew miss on F5E mac_bank even with a
# 20 % margin, where its detailed routes then read up to 0.3952 ns against
# 0.32 ns (an INVx1 on 21 fF, a BUFx2 on 31 fF); the nets keep their ends,
# so the old routes are the better guide. Drivers within
# EVPN_ECO_REPAIR_MARGIN percent (30) of a limit are sized up or buffered,
# and these cells are placed again with the new ones.
set repair_margin [expr {[info exists ::env(EVPN_ECO_REPAIR_MARGIN)] ? $::env(EVPN_ECO_REPAIR_MARGIN) : 30}]
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
set repaired 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend eco_route::new_insts $inst
    incr repaired
  }
}
puts "eco_route: design repair on the routed parasitics: $repaired cells sized or added"

# Slow loads left after the design repair. A signal net with a standard-cell
# load over EVPN_ECO_SIGNAL_SLEW ps (260) at the loaded corners has its
# loads farther from the driver than the median moved to a twin of the
# driver (a combinational cell), placed at their centre and fed from the
# driver's input nets. On
# resolve F10 an INVx13 (SLVT, the largest inverter) drove 78 select loads
# of u_context over about 100 um: this read 291.7 ps at the far loads on the
# first route, the repair left it, since no larger driver exists, and after
# the ECO's route sign-off read 326.2 ps at FF against 320. Clock nets,
# ports and macro pins are left out; at most EVPN_ECO_SIGNAL_NETS nets (20),
# the slowest first, take a twin.
set signal_slew [expr {[info exists ::env(EVPN_ECO_SIGNAL_SLEW)] ? $::env(EVPN_ECO_SIGNAL_SLEW) : 260.0}]
set signal_nets [expr {[info exists ::env(EVPN_ECO_SIGNAL_NETS)] ? $::env(EVPN_ECO_SIGNAL_NETS) : 20}]
set slow_signal [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} { continue }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew eq "INF" || $slew <= $signal_slew} { continue }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL"} { continue }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
  if {[[[$iterm getInst] getMaster] isBlock]} { continue }
  set name [$net getName]
  if {![dict exists $slow_signal $name] || [dict get $slow_signal $name] < $slew} {
    dict set slow_signal $name $slew
  }
}
set twin_edits {}
foreach {name slew} [lsort -stride 2 -index 1 -real -decreasing $slow_signal] {
  if {[llength $twin_edits] >= $signal_nets} {
    puts [format "eco_route: slow net %s (%.1f ps) left: %d nets taken already" $name $slew $signal_nets]
    continue
  }
  set net [[ord::get_db_block] findNet $name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] < 2 || [[[$driver getInst] getMaster] isBlock]} {
    puts [format "eco_route: slow net %s (%.1f ps) left: no cell driver or one load" $name $slew]
    continue
  }
  set inputs {}
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
  }
  set master [[$driver getInst] getMaster]
  if {[$master isSequential] || [llength [$master getMTerms]] > [llength $inputs] + 3 || [llength $inputs] == 0} {
    puts [format "eco_route: slow net %s (%.1f ps) left: driver %s is a register or has several outputs" $name $slew \
      [[$driver getInst] getName]]
    continue
  }
  lappend twin_edits [list $name $slew $driver $inputs $loads]
}

# Tie nets with more than one load.
set tie_edits {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} { continue }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set loads {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal]} { lappend loads $other }
    }
    if {[llength $loads] > 1} {
      lappend tie_edits [list $inst [$iterm getMTerm] $loads]
    }
  }
}

# Hold endpoints, collected with their slack before any other query: a
# later timing query frees the path ends. Pins are kept as the database's
# terminals, whose names carry the escapes that the timer's do not.
set hold_found {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max [expr {$eco_route::hold_margin}]] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} { continue }
  lappend hold_found [list $pin [get_property $path slack]]
}
set hold_pins {}
set hold_names {}
foreach entry $hold_found {
  lassign $entry pin slack
  set name [get_full_name $pin]
  if {[lsearch -exact $hold_names $name] >= 0} { continue }
  lappend hold_names $name
  set setup [get_property $pin slack_max]
  if {$setup eq "" || $setup eq "INF" || $setup < $eco_route::hold_setup} {
    puts [format "eco_route: hold at %s: %.1f ps, left, setup slack %s ps" $name $slack $setup]
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL"} { error "eco_route: no database pin for $name" }
  lappend hold_pins $iterm
  puts [format "eco_route: hold at %s: %.1f ps, setup slack %.1f ps" $name $slack $setup]
}

# Clock pins over the slew bound, by leaf net. The session loads the slow
# and fast corners; the worst slew of the two (the slow one) is read.
set slow_leaves [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew eq "INF"} { continue }
  # The property reads in the user's time unit (ps).
  if {$slew <= $eco_route::clock_slew} { continue }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL"} { error "eco_route: no database pin for [get_full_name $pin]" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { continue }
  dict lappend slow_leaves [$net getName] $iterm
  puts [format "eco_route: clock pin %s slew %.1f ps" [get_full_name $pin] $slew]
}

# The ECO mends a few leaves; more than EVPN_ECO_CLOCK_LEAVES (10) over the
# bound is a tree to build again, and the stage stops. mac_bank F11 had 47
# pins over 60 ps in 11 leaves after its route (up to 91.5 ps at
# u_decide/old_entry[115]); it sets 16, so that the moves to a nearer leaf
# and the parts below are tried on them (runs/fourteenth_pass.rst).
set clock_leaves_max [expr {[info exists ::env(EVPN_ECO_CLOCK_LEAVES)] ? $::env(EVPN_ECO_CLOCK_LEAVES) : 10}]
if {[dict size $slow_leaves] > $clock_leaves_max} {
  error "eco_route: [dict size $slow_leaves] clock leaves over $eco_route::clock_slew ps; the tree needs building again"
}

# ============================================================================
# Edits
# ============================================================================

remove_fillers

# Supply links beside SRAM pins.
set link_ends 0
if {[env_var_exists_and_non_empty EVPN_ECO_LINK_CLEAR]} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set m4 [[ord::get_db_tech] findLayer M4]
  set grid [expr {int(round(0.024 * $units))}]
  set link_width [expr {int(round(0.072 * $units))}]
  set reach [expr {int(round(0.2 * $units))}]
  set pull [expr {int(round($::env(EVPN_ECO_LINK_CLEAR) * $units))}]
  # Pin edges: each SRAM's M4 signal pins, as {edge_x side y0 y1}.
  set pin_edges {}
  foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} { continue }
    set body [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} { continue }
      set box [$iterm getBBox]
      if {[$box xMax] == [$body xMax]} {
        lappend pin_edges [list [$body xMax] east [$box yMin] [$box yMax]]
      } elseif {[$box xMin] == [$body xMin]} {
        lappend pin_edges [list [$body xMin] west [$box yMin] [$box yMax]]
      }
    }
  }
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      set links {}
      set vias {}
      foreach box [$swire getWires] {
        if {[$box isVia]} { lappend vias $box; continue }
        if {[[$box getTechLayer] getName] ne "M4" || [$box yMax] - [$box yMin] != $link_width} { continue }
        lappend links $box
      }
      foreach box $links {
        set x0 [$box xMin]; set x1 [$box xMax]; set y0 [$box yMin]; set y1 [$box yMax]
        set n0 $x0; set n1 $x1
        foreach edge $pin_edges {
          lassign $edge ex side p0 p1
          if {$p1 < $y0 - $reach || $p0 > $y1 + $reach} { continue }
          if {$side eq "east" && $x0 >= $ex && $x0 - $ex <= $reach} {
            set n0 [expr {max($n0, (($ex + $pull + $grid - 1) / $grid) * $grid)}]
          }
          if {$side eq "west" && $x1 <= $ex && $ex - $x1 <= $reach} {
            set n1 [expr {min($n1, (($ex - $pull) / $grid) * $grid)}]
          }
        }
        if {$n0 == $x0 && $n1 == $x1} { continue }
        # Vias of the link in the pieces taken out go; a link left with no
        # via goes whole.
        set kept 0
        foreach via $vias {
          lassign [$via getViaXY] vx vy
          if {$vy < $y0 || $vy > $y1 || $vx < $x0 || $vx > $x1} { continue }
          if {$vx < $n0 + $link_width || $vx > $n1 - $link_width} {
            odb::dbSBox_destroy $via
          } else {
            incr kept
          }
        }
        odb::dbSBox_destroy $box
        if {$kept > 0 && $n1 > $n0} {
          odb::dbSBox_create $swire $m4 $n0 $y0 $n1 $y1 STRIPE
        }
        puts [format "eco_route: %s link at %.3f um, %.3f-%.3f um, now %s" $name [expr {double($y0) / $units}] \
          [expr {double($x0) / $units}] [expr {double($x1) / $units}] \
          [expr {$kept > 0 ? [format "%.3f-%.3f um, %d vias" [expr {double($n0) / $units}] [expr {double($n1) / $units}] $kept] : "removed"}]]
        incr link_ends
      }
    }
  }
  puts "eco_route: $link_ends link ends pulled back from SRAM pins"
}

set ties 0
foreach edit $tie_edits {
  lassign $edit inst mterm loads
  lassign [eco_route::center [$inst findITerm [$mterm getName]]] tx ty
  # The nearest load keeps the old tie.
  set nearest ""
  set best 0
  foreach iterm $loads {
    lassign [eco_route::center $iterm] x y
    set distance [expr {abs($x - $tx) + abs($y - $ty)}]
    if {$nearest eq "" || $distance < $best} { set nearest $iterm; set best $distance }
  }
  foreach iterm $loads {
    if {$iterm eq $nearest} { continue }
    lassign [eco_route::center $iterm] x y
    set tie [eco_route::new_inst [[$inst getMaster] getName] tie $x $y]
    eco_route::split [list $iterm] $tie [$mterm getName] tie SIGNAL
    incr ties
  }
  puts [format "eco_route: tie %s: %d loads, %d new tie cells" [$inst getName] [llength $loads] [expr {[llength $loads] - 1}]]
}

set twins 0
foreach edit $twin_edits {
  lassign $edit name slew driver inputs loads
  lassign [eco_route::center $driver] dx dy
  set ranked {}
  foreach iterm $loads {
    lassign [eco_route::center $iterm] x y
    lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm]
  }
  set ranked [lsort -integer -index 0 $ranked]
  set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
  set sx 0
  set sy 0
  set pins {}
  foreach entry $far {
    set iterm [lindex $entry 1]
    lassign [eco_route::center $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    lappend pins $iterm
  }
  set inst [$driver getInst]
  set twin [eco_route::new_inst [[$inst getMaster] getName] twin [expr {$sx / [llength $pins]}] [expr {$sy / [llength $pins]}]]
  foreach input $inputs {
    [$twin findITerm [[$input getMTerm] getName]] connect [$input getNet]
    eco_route::touch [$input getNet]
  }
  eco_route::split $pins $twin [[$driver getMTerm] getName] twin SIGNAL
  puts [format "eco_route: slow net %s (%.1f ps): %d of its %d loads moved to %s" $name $slew [llength $pins] \
    [llength $loads] [$twin getName]]
  incr twins
}

set holds 0
foreach iterm $hold_pins {
  lassign [eco_route::center $iterm] x y
  set buffer [eco_route::new_inst $eco_route::hold_buffer hold $x $y]
  set old [$iterm getNet]
  [$buffer findITerm A] connect $old
  eco_route::split [list $iterm] $buffer Y hold SIGNAL
  incr holds
}

# Pins far from their own leaf driver first move to a nearer leaf of the
# same tree (leaf_part::reattach, within EVPN_ECO_CLOCK_REACH um); the rest
# are parted as below.
set slow_pins {}
dict for {net_name slow} $slow_leaves { lappend slow_pins {*}$slow }
set kept_pins [leaf_part::reattach $slow_pins $eco_route::clock_reach eco_route]
foreach net $leaf_part::moved_nets { eco_route::touch $net }
set reattached [expr {[llength $slow_pins] - [llength $kept_pins]}]
set slow_leaves [dict create]
foreach iterm $kept_pins { dict lappend slow_leaves [[$iterm getNet] getName] $iterm }

set leaves 0
dict for {net_name slow} $slow_leaves {
  set net [[ord::get_db_block] findNet $net_name]
  lassign [leaf_part::plan $net $slow $eco_route::clock_group] driver groups
  if {$driver eq ""} {
    puts "eco_route: clock net $net_name: driver is no buffer, left"
    continue
  }
  # Each new buffer stands beside the driver, on the driver's own input
  # net, so that the pins it takes keep their clock arrival. Hung below the
  # driver on F5E mac_bank, it clocked cmp_data[128] 39 ps later at the fast
  # corner: hold -12.0 ps there, and setup -27.3 ps from cmp_stored[155].
  set input_net [[$driver findITerm A] getNet]
  foreach group $groups {
    lassign $group x y pins
    set buffer [eco_route::new_inst [[$driver getMaster] getName] clkbuf $x $y]
    [$buffer findITerm A] connect $input_net
    eco_route::touch $input_net
    eco_route::split $pins $buffer Y clkbuf CLOCK
    puts [format "eco_route: clock net %s: %d of its pins moved to %s" $net_name [llength $pins] [$buffer getName]]
  }
  incr leaves
}

puts "eco_route: $ties tie cells, $twins driver twins for slow nets, $holds hold buffers, $reattached clock pins moved to a nearer leaf, $leaves clock leaves split"

# Only the new cells move.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact $eco_route::new_insts $inst] >= 0} { continue }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# New cells' supplies. Every net is then routed again, globally and in
# detail: on F5 mac_bank, a detailed route over the kept wiring read 1.2
# million violations in its first round where the flow's own first round read
# 8,900, so the kept wiring is no start for this router. Clock nets go too:
# with their wires kept (run F8's first start) the first round read 72,913
# and 82,938 violations against F7's 13,524 and 9,020, and the router then
# stopped on both partitions with DRT-0206 (connectivity) at clock pins of
# nets it had not been given. Routed again, a clock net's slew can move
# (F7 mac_bank's clknet_leaf_50_u_compare/_2964_: 48.2 ps at TT in F6H,
# 60.806 ps in F7 on the same placement), so the hold ECO reads the clock
# pins again after this route and parts the leaves that went over
# (flow/lib/eco_hold.tcl).
global_connect
set destroyed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco_route: wiring of $destroyed nets taken out for routing again"
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
set grt_args {-congestion_iterations 30 -verbose}
if {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS]} {
  set grt_args $::env(GLOBAL_ROUTE_ARGS)
}
set access_args ""
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args
global_route -congestion_report_file [file join $::env(REPORTS_DIR) eco_route_congestion.rpt] {*}$grt_args

# Design repair on the new global routes, before the detailed route. On F5E
# mac_bank the new routing made four nets longer, and sign-off read up to
# 0.3952 ns of slew at their loads against 0.32 ns; the stage had no repair
# after it routed. The global routes' parasitics stand in for the detailed
# ones, so the repair keeps a margin of EVPN_ECO_SLEW_MARGIN percent (20)
# on slew and capacitance. New and resized cells are legalized and their
# nets routed again globally, as the flow's global routing stage does.
estimate_parasitics -global_routing
set slew_margin [expr {[info exists ::env(EVPN_ECO_SLEW_MARGIN)] ? $::env(EVPN_ECO_SLEW_MARGIN) : 20}]
puts [format "eco_route: before design repair: %d slew, %d capacitance misses at the global routes" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) eco_route_congestion_repair.rpt]
estimate_parasitics -global_routing
puts [format "eco_route: after design repair: %d slew, %d capacitance misses at the global routes" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

set drc [file join $::env(REPORTS_DIR) eco_route_drc.rpt]
# The router takes the arguments that the flow's detailed routing takes
# (scripts/detail_route.tcl of the flow scripts); the layers come from the
# routing layer settings read above.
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
# checks to read; the stage goes on so that they are judged.
puts "eco_route: $violations routing violations left (report $drc)"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written before the last extraction, which drops the
# router's patches (minimum-area fills) from the wires it reads.
write_db $::env(ODB_OUT)
eco_route::extract
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco_route: after: setup WNS %.1f ps, hold WNS %.1f ps, %d slew misses" $setup_after $hold_after \
  [sta::max_slew_violation_count]]
# Clock pins still over the bound after the route, at the slow corner, for
# the log; sign-off judges them at its own corner.
set clock_over 0
set clock_worst 0.0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew eq "INF"} { continue }
  if {$slew > $clock_worst} { set clock_worst $slew }
  if {$slew > $eco_route::clock_slew} {
    incr clock_over
    puts [format "eco_route: after: clock pin %s slew %.1f ps" [get_full_name $pin] $slew]
  }
}
puts [format "eco_route: after: %d clock pins over %.1f ps, worst %.1f ps" $clock_over $eco_route::clock_slew $clock_worst]
# Routing again moves slack by itself (F5E resolve: setup +14.4 to +3.2 ps,
# hold +6.1 to -2.1 ps; F6 mac_bank: +0.3 to -23.1 ps and -1.9 to -9.6 ps),
# and the timing ECO that follows this stage (EVPN_ECO_SLEW) takes setup,
# slew and hold up again; F6's setup came back to +0.7 ps there. A loss of
# more than 10 ps of setup or 5 ps of hold below the lower of zero and the
# slack before is reported here for that stage and the final report.
if {$setup_after < min(0.0, $setup_before) - 10.0 || $hold_after < min(0.0, $hold_before) - 5.0} {
  puts [format "eco_route: timing worse after the ECO: setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
    $setup_before $setup_after $hold_before $hold_after]
}
