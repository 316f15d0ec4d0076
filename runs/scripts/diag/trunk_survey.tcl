# Port registers of core_clk grouped by their leaf clock buffer, with each
# leaf's chain of clock cells up to the root and the clock nets' lengths, at
# the corner the session loads, on a routed database with its SPEF. Inputs
# ODB_IN, SPEF_IN; with TOUCHED (a list written by flow/lib/eco_clock.tcl)
# every net is estimated from placement and the SPEF is read for the nets
# not listed. A diagnostic for the register tree's trunk, not a check.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_IN)
set ::clock_tree_built 1
set ::evpn_one_corner 1
source $::env(EVPN_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(TOUCHED)]} {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
  exec python3 $::env(FLOW_LIB)/spef_drop.py $::env(SPEF_IN) /tmp/trunk_survey_kept_$::env(CORNERS).spef $::env(TOUCHED)
  read_spef /tmp/trunk_survey_kept_$::env(CORNERS).spef
} else {
  read_spef $::env(SPEF_IN)
}
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {input_pins slew} -digits 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_len {net} {
  # Half perimeter of the pins' box, in um (the routed length is not read).
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach it [$net getITerms] {
    set b [[$it getInst] getBBox]
    set x0 [expr {min($x0,[$b xMin])}]; set y0 [expr {min($y0,[$b yMin])}]
    set x1 [expr {max($x1,[$b xMax])}]; set y1 [expr {max($y1,[$b yMax])}]
  }
  if {$x1 < $x0} { return 0.0 }
  return [expr {($x1-$x0+$y1-$y0) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc driver_inst {net} {
  foreach it [$net getITerms] {
    if {[$it getIoType] eq "OUTPUT"} { return [$it getInst] }
  }
  return NULL
}
proc chain_of {inst} {
  set out {}
  for {set i 0} {$i < 30} {incr i} {
    set a [$inst findITerm A]
    if {$a eq "NULL"} { set a [$inst findITerm CLK] }
    if {$a eq "NULL"} { break }
    set net [$a getNet]
    if {$net eq "NULL"} { break }
    set d [driver_inst $net]
    lappend out [format "%s(%s,hpwl %.0fum,%d)" [$inst getName] [[$inst getMaster] getName] [net_len $net] [$net getITermCount]]
    if {$d eq "NULL"} { break }
    set inst $d
  }
  return $out
}

set ports {}
foreach pattern {desc_* res_* ntf_*} {
  foreach port [get_ports $pattern] { lappend ports $port }
}
set regs [dict create]
foreach port $ports {
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    if {[get_property $pin is_port]} { continue }
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[get_pins -quiet $inst/CLK] ne ""} { dict set regs $inst 1 }
  }
}
set arrivals {}
set sum 0.0
foreach name [dict keys $regs] {
  set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  if {$arrival eq ""} { continue }
  lappend arrivals [list $arrival $name]
  set sum [expr {$sum + $arrival}]
}
set mean [expr {$sum / [llength $arrivals]}]
puts [format "survey: %d port registers, mean %.1f ps" [llength $arrivals] $mean]
set leaves [dict create]
foreach a $arrivals {
  lassign $a arrival name
  set iterm [sta::sta_to_db_pin [get_pins $name/CLK]]
  set net [$iterm getNet]
  set leaf [driver_inst $net]
  set key [expr {$leaf eq "NULL" ? "net:[$net getName]" : [$leaf getName]}]
  dict lappend leaves $key $arrival
}
set rows {}
dict for {leaf list} $leaves {
  set s 0.0; set lo 1e9; set hi -1e9
  foreach v $list { set s [expr {$s+$v}]; set lo [expr {min($lo,$v)}]; set hi [expr {max($hi,$v)}] }
  lappend rows [list [expr {$s/[llength $list]}] $leaf [llength $list] $lo $hi]
}
foreach r [lsort -real -index 0 $rows] {
  lassign $r m leaf n lo hi
  set inst [$block findInst $leaf]
  if {$inst eq "NULL"} { puts [format "survey: %s: %d regs, %.1f..%.1f ps (mean %+.1f)" $leaf $n $lo $hi [expr {$m-$mean}]]; continue }
  set box [$inst getBBox]
  set loc [list [$box xMin] [$box yMin]]
  puts [format "survey: leaf %s: %d regs, %.1f..%.1f ps (mean %+.1f), at %.1f %.1f" $leaf $n $lo $hi [expr {$m-$mean}] \
    [expr {[lindex $loc 0]/double($dbu)}] [expr {[lindex $loc 1]/double($dbu)}]]
  puts "survey:   [join [chain_of $inst] { <- }]"
}
