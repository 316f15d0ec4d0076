# ----------------------------------------------------------------------------
# drc_clear.tcl  Trial: routing violations cleared with the wires around them
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
read_db $::env(ODB_IN)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Violations left by the hold ECO's route
# The hold ECO routes the nets that a violation names again, twice; in
# run F14R seven violations around one net stood through both. Here every
# signal net on a cell within EVPN_DRC_CLEAR_REACH um (3) of a violation
# loses its wires too, so that the router has room to take another way.
set reach [expr {int([expr {[info exists ::env(EVPN_DRC_CLEAR_REACH)] ? $::env(EVPN_DRC_CLEAR_REACH) : 3.0}] * $dbu)}]
set report [file join $::env(REPORTS_DIR) eco_hold_drc.rpt]
set boxes {}
if {[file exists $report]} {
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [list [expr {int($x1 * $dbu) - $reach}] [expr {int($y1 * $dbu) - $reach}] \
                          [expr {int($x2 * $dbu) + $reach}] [expr {int($y2 * $dbu) + $reach}]]
    }
  }
  close $handle
}
puts "drc_clear: [llength $boxes] violations in $report"
if {[llength $boxes] == 0} {
  write_db $::env(ODB_OUT)
  exit 0
}

# Wires around each violation
remove_fillers
set cleared [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  foreach area $boxes {
    lassign $area x1 y1 x2 y2
    if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} { continue }
      set wire [$net getWire]
      if {$wire eq "NULL"} { continue }
      odb::dbWire_destroy $wire
      dict set cleared [$net getName] 1
    }
    break
  }
}
puts "drc_clear: the wires of [dict size $cleared] signal nets destroyed"

# Route
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
set drc [file join $::env(REPORTS_DIR) drc_clear.rpt]

# A pin with no access point (DRT-1231) stops the router before it routes;
# the wires of every net on that pin's cell go too and it runs again, as
# in the hold ECO. The pins are read from this session's log.
set log [expr {[info exists ::env(EVPN_DRC_CLEAR_LOG)] ? $::env(EVPN_DRC_CLEAR_LOG) : [file join $::env(LOG_DIR) 6_0_drc_clear.log]}]
set mended [dict create]
for {set try 1} {1} {incr try} {
  if {![catch {detailed_route -output_drc $drc -verbose 1 {*}$route_args} message]} { break }
  if {![string match *DRT-1231* $message] || $try >= 4} {
    error "drc_clear: detailed route stopped (try $try): $message"
  }
  flush stdout
  set text ""
  for {set wait 0} {$wait < 5 && ![string match "*DRT-1231\] Pin*" $text]} {incr wait} {
    after 2000
    set handle [open $log]
    set text [read $handle]
    close $handle
  }
  set found 0
  foreach {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    if {[dict exists $mended $pin]} { continue }
    dict set mended $pin 1
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
    if {$inst eq "NULL"} { error "drc_clear: DRT-1231 names $pin, whose cell is not in the database" }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} { continue }
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "drc_clear: DRT-1231 at $pin (try $try): the wires of the nets on its cell destroyed, routing again"
    incr found
  }
  if {$found == 0} { error "drc_clear: DRT-1231 with no new pin in $log" }
}
set violations 0
if {[file exists $drc]} {
  set handle [open $drc]
  set violations [regexp -all {violation type:} [read $handle]]
  close $handle
}
puts "drc_clear: $violations routing violations left (report $drc)"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ODB_OUT)
