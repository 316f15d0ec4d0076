# Port registers' distance from their pins on a placed top database:
# the registers that each port reaches or is reached from, min, median and
# max of the Manhattan distance.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_IN)
source $::env(LAYER_PARASITICS_FILE)
source $::env(EVPN_SDC)
estimate_parasitics -placement
set block [ord::get_db_block]
foreach group {desc_valid {desc_data[*]} ntf_ready res_ready desc_ready {ntf_data[*]} {res_data[*]}} {
  set dists {}
  foreach port [get_ports $group] {
    set bt [$block findBTerm [get_full_name $port]]
    set bb [$bt getBBox]
    set px [expr {[$bb xMin]/1000.0}]; set py [expr {[$bb yMin]/1000.0}]
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      if {[get_property $pin is_port]} continue
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL"} continue
      lassign [$inst getLocation] x y
      lappend dists [expr {abs($x/1000.0-$px)+abs($y/1000.0-$py)}]
    }
  }
  set s [lsort -real $dists]
  set n [llength $s]
  if {$n == 0} continue
  puts [format "dist: %-14s %5d regs: min %.0f median %.0f max %.0f um" $group $n [lindex $s 0] [lindex $s [expr {$n/2}]] [lindex $s end]]
}
foreach name {desc_valid ntf_ready {ntf_data[0]} {desc_data[0]}} {
  set bb [[$block findBTerm $name] getBBox]
  puts [format "dist: pin %s at %.1f %.1f" $name [expr {[$bb xMin]/1000.0}] [expr {[$bb yMin]/1000.0}]]
}
foreach r {u_intake/group_tag\[2\]$_SDFFE_PN0P_ u_notify/ntf_data\[65\]$_DFFE_PP_} {
  set inst [$block findInst $r]
  if {$inst ne "NULL"} { lassign [$inst getLocation] x y; puts [format "dist: %s at %.1f %.1f" $r [expr {$x/1000.0}] [expr {$y/1000.0}]] }
}
