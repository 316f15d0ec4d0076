# Worst clock-pin slew and the port registers' clock arrivals against their
# mean, at the one corner that the session loads (ORFS run: CORNERS=...), on
# a partition's routed database. Parasitics from SPEF_IN, or extracted in
# this session where none is given (the database is not written). Port
# registers: the flip-flops that an input port reaches or that reach an
# output port, clock, scan and reset ports left out. A diagnostic: sign-off
# measures its own port skew; this reading came within 0.7 ps of it on
# resolve F7 at FF (46.15 against 46.844 ps). Input ODB_IN.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_IN)
if {[info exists ::env(SPEF_IN)]} {
  set spef $::env(SPEF_IN)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] partition_clock.[pid].spef]
  write_spef $spef
}
set ::clock_tree_built 1
source $::env(EVPN_SDC)
set_propagated_clock [all_clocks]
read_spef $spef
if {![info exists ::env(SPEF_IN)]} { file delete $spef }

set worst {0 none}
set over 0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew eq "INF"} continue
  if {$slew > 60.0} { incr over }
  if {$slew > [lindex $worst 0]} { set worst [list $slew [get_full_name $pin]] }
}
puts [format "partition_clock: %s: clock-pin slew worst %.3f ps at %s, %d pins over 60 ps" $::env(CORNERS) {*}$worst $over]

set regs [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {[string match *clk* $name] || [string match scan* $name] || [string match *rst* $name]} continue
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {![string match *DFF* $ref] && ![string match SDF* $ref]} continue
    dict set regs [get_full_name $cell] 1
  }
}
set arrivals {}
foreach name [dict keys $regs] {
  set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  if {$arrival ne ""} { lappend arrivals [list $arrival $name] }
}
if {![llength $arrivals]} { error "partition_clock: no port register with a clock arrival" }
set sum 0.0
foreach entry $arrivals { set sum [expr {$sum + [lindex $entry 0]}] }
set mean [expr {$sum / [llength $arrivals]}]
set far {0 none 0}
foreach entry $arrivals {
  set d [expr {abs([lindex $entry 0] - $mean)}]
  if {$d > [lindex $far 0]} { set far [list $d [lindex $entry 1] [lindex $entry 0]] }
}
puts [format "partition_clock: %s: %d port registers, mean arrival %.1f ps, farthest %.2f ps off at %s (%.1f ps)" \
  $::env(CORNERS) [llength $arrivals] $mean {*}$far]
