# Port register clock arrivals and clock-pin slews at the slow corner, on a
# top database with its tree built (placement or global-route parasitics).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_IN)
set ::clock_tree_built 1
source $::env(EVPN_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(GRT)]} { estimate_parasitics -global_routing } else { estimate_parasitics -placement }

# Port registers of core_clk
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
foreach name [dict keys $regs] {
  set pin [get_pins -quiet $name/CLK]
  if {$pin eq ""} { continue }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} { continue }
  lappend arrivals [list $arrival $name]
}
set arrivals [lsort -real -index 0 $arrivals]
set sum 0.0
foreach a $arrivals { set sum [expr {$sum + [lindex $a 0]}] }
set mean [expr {$sum / [llength $arrivals]}]
puts [format "port registers: %d, arrival min %.1f mean %.1f max %.1f ps" [llength $arrivals] \
  [lindex $arrivals 0 0] $mean [lindex $arrivals end 0]]
set over 0
set groups [dict create]
foreach a $arrivals {
  if {abs([lindex $a 0] - $mean) > 46.65} {
    incr over
    regsub {\[[0-9]+\].*$} [lindex $a 1] {} key
    dict incr groups [format "%s %s" [expr {[lindex $a 0] > $mean ? "late" : "early"}] $key]
  }
}
puts "port registers over 46.65 ps from the mean: $over"
dict for {k v} $groups { puts "  $v $k" }

# Clock-pin slews
set worst {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew eq "INF"} { continue }
  if {$slew > 60.0} { lappend worst [list $slew [get_full_name $pin]] }
}
set worst [lsort -real -decreasing -index 0 $worst]
puts "clock pins over 60 ps at the slow corner: [llength $worst]"
foreach w [lrange $worst 0 9] { puts [format "  %.1f %s" {*}$w] }
