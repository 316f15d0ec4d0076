# ----------------------------------------------------------------------------
# gate_place.tcl  Clock gates moved to their registers, ahead of the tree
# ----------------------------------------------------------------------------

# The top's PRE_CTS_TCL: the SRAM clock pins first (cts_pre.tcl), then the
# gates, with EVPN_GATE_REACH set by the level.
source $::env(FLOW_LIB)/cts_pre.tcl

# The placer leaves a clock gate beside its enable logic. In preview T24P the
# intake word gate stood some 250 um from half of its registers, its clock
# pin was reached about 430 ps ahead of them, and its enable missed setup
# by 231.9 ps; with the gates moved (trial T25P) it met by 49.4 ps. A gate whose registers' centre lies more than
# EVPN_GATE_REACH um away moves to that centre, so that the tree's
# delay stands ahead of its clock pin. A gate of more than 32 registers
# takes ICGx4 of its threshold voltage, to drive the subtree roots.
set reach $::env(EVPN_GATE_REACH)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set moved 0
set sized 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} { continue }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} { continue }

  # Centre of the loads
  set loads 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr loads
  }
  if {$loads == 0} { continue }
  set center_x [expr {$sum_x / $loads}]
  set center_y [expr {$sum_y / $loads}]
  lassign [$inst getLocation] x y
  set distance [expr {(abs($center_x - $x) + abs($center_y - $y)) / double($dbu)}]

  if {$loads > 32 && [regexp {^ICGx[12]_(ASAP7_75t_\w+)$} [$master getName] -> flavor]} {
    set stronger [[ord::get_db] findMaster "ICGx4_$flavor"]
    if {$stronger ne "NULL"} {
      $inst swapMaster $stronger
      incr sized
    }
  }
  # A gate held in a region by the floorplan stays there
  if {$distance > $reach && [$inst getGroup] eq "NULL"} {
    $inst setLocation $center_x $center_y
    $inst setPlacementStatus PLACED
    puts [format "gate_place: %s moved %.1f um to the centre of its %d registers" [$inst getName] $distance $loads]
    incr moved
  }
}
puts "gate_place: $moved clock gates moved, $sized given ICGx4"
detailed_placement
