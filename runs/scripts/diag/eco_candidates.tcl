# Candidates for a routed timing ECO of the top, read on a routed database
# with its final SPEF at the one corner that the session loads (ORFS run:
# CORNERS=slow or fast). Inputs ODB_IN, SPEF_IN; LEAVES (clock leaf buffers
# whose registers are surveyed, blank-separated); SLEW_FLOOR (ps, default
# 120) for the partition input pins listed. Prints:
#  - the ten worst setup and hold endpoints;
#  - every slew, capacitance and fanout miss;
#  - partition (hard macro) input pins whose slew is over SLEW_FLOOR, with
#    the driver, its master and its output pin's setup and hold slack;
#  - for each leaf in LEAVES, the worst setup and hold slack at its
#    registers' data pins and at their outputs.
# A diagnostic ahead of an ECO, not a check.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_IN)
set ::clock_tree_built 1
set ::evpn_one_corner 1
source $::env(EVPN_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_IN)
set floor [expr {[info exists ::env(SLEW_FLOOR)] ? $::env(SLEW_FLOOR) : 120.0}]

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -fields {input_pins slew cap} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4

proc slack_of {pin kind} {
  set s [get_property $pin $kind]
  if {$s eq "" || $s eq "INF"} { return "  none" }
  return [format "%6.1f" $s]
}

set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT"} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} { continue }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew < $floor} { continue }
    set driver ""
    foreach d [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] { set driver $d }
    if {$driver eq ""} { continue }
    set cell [get_cells -of_objects $driver]
    lappend rows [list $slew [get_full_name $pin] [get_full_name $driver] [get_property $cell ref_name] \
      [slack_of $driver slack_max] [slack_of $driver slack_min] [slack_of $pin slack_max]]
  }
}
puts "candidates: [llength $rows] partition input pins with slew over $floor ps"
foreach r [lsort -real -decreasing -index 0 $rows] {
  lassign $r slew pin driver ref s_drv h_drv s_pin
  puts [format "candidates: slew %6.1f  %s <- %s (%s) driver setup %s hold %s, pin setup %s" $slew $pin $driver $ref $s_drv $h_drv $s_pin]
}

if {[info exists ::env(LEAVES)]} {
  foreach leaf [split [string trim $::env(LEAVES)] " "] {
    if {$leaf eq ""} { continue }
    set inst [$block findInst $leaf]
    if {$inst eq "NULL"} { puts "leaf: $leaf not found"; continue }
    set net [[$inst findITerm Y] getNet]
    foreach it [$net getITerms] {
      if {[$it getIoType] ne "INPUT"} { continue }
      set reg [[$it getInst] getName]
      set d_setup ""; set d_hold ""; set q_setup ""; set q_hold ""
      foreach p [get_pins -quiet "$reg/*"] {
        set dir [get_property $p direction]
        set name [get_property $p lib_pin_name]
        if {$name eq "CLK"} { continue }
        if {$dir eq "input"} {
          set s [slack_of $p slack_max]; set h [slack_of $p slack_min]
          if {$s ne "  none" && ($d_setup eq "" || $s < $d_setup)} { set d_setup $s }
          if {$h ne "  none" && ($d_hold eq "" || $h < $d_hold)} { set d_hold $h }
        } elseif {$dir eq "output"} {
          set s [slack_of $p slack_max]; set h [slack_of $p slack_min]
          if {$s ne "  none" && ($q_setup eq "" || $s < $q_setup)} { set q_setup $s }
          if {$h ne "  none" && ($q_hold eq "" || $h < $q_hold)} { set q_hold $h }
        }
      }
      puts [format "leaf: %s: %s in setup %s hold %s, out setup %s hold %s" $leaf $reg $d_setup $d_hold $q_setup $q_hold]
    }
  }
}
