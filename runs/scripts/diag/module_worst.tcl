# ----------------------------------------------------------------------------
# module_worst.tcl  Worst setup endpoint of each top module
# ----------------------------------------------------------------------------

# A diagnostic of the top previews T21P and T22P (runs/thirteenth_pass.rst),
# at the one corner that the session loads, with placement parasitics.
# Inputs: ODB_IN; PROPAGATED=1 times a built tree, else clocks are ideal.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_IN)
set ::evpn_one_corner 1
set propagated [expr {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)}]
if {$propagated} {
  set ::clock_tree_built 1
}
source $::env(EVPN_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set data_pins [all_registers -data_pins]
foreach module {u_pace u_dispatch u_intake u_hash u_rob u_notify u_result u_regs u_aging u_install_fifo u_counters} {
  set worst ""
  set worst_pin ""
  foreach pin $data_pins {
    if {![string match "$module/*" [get_full_name $pin]]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  if {$worst eq ""} {
    puts "module_worst: $module has no timed register input"
  } else {
    puts [format "module_worst: %-16s %8.1f at %s" $module $worst $worst_pin]
  }
}
report_checks -path_delay max -group_path_count 60 -endpoint_path_count 1 -format end -digits 1
