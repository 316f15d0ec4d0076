# ----------------------------------------------------------------------------
# slew_extract.tcl  Slew at named pins on the flow's own extraction
# ----------------------------------------------------------------------------

# A diagnostic (runs/fourteenth_pass.rst): extracts a routed database
# (ODB_IN) as the final report does, and prints the slew at resolve F10's
# worst signal and clock pins and the count of slew misses. Run through the
# flow's 'run' target with RUN_SCRIPT set to this file.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_IN)
set ::clock_tree_built 1
source $::env(EVPN_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join [file dirname $::env(ODB_IN)] slew_extract.spef]
write_spef $spef
read_spef $spef
file delete $spef
foreach name {u_context/_11902_/C u_context/_07322_/Y u_result.rs_data[35]$_DFF_P_/CLK} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} { puts "slew $name [get_property $pin slew_max]" }
}
puts "slew misses [sta::max_slew_violation_count]"
report_check_types -max_slew -violators
