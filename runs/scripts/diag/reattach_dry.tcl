# ----------------------------------------------------------------------------
# reattach_dry.tcl  Where leaf_part::reattach would move resolve's far rs_data clock pins
# ----------------------------------------------------------------------------

# A diagnostic (runs/fourteenth_pass.rst): on a routed resolve database
# (ODB_IN), the rs_data[35..39] port registers' clock nets, their trees'
# roots, and the moves that the routed ECO's reattach rule makes, within
# 30 um. Nothing is written. Run through the flow's 'run' target with
# RUN_SCRIPT set to this file.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ODB_IN)
source $::env(FLOW_LIB)/leaf_part.tcl
set block [ord::get_db_block]
set pins {}
foreach inst [$block getInsts] {
  if {[string match "u_result.rs_data*3\\[5-9\\]*DFF*" [$inst getName]]} {
    lappend pins [$inst findITerm CLK]
  }
}
foreach iterm $pins {
  puts "[[$iterm getInst] getName] on [[$iterm getNet] getName], root [leaf_part::source_net [$iterm getNet]]"
}
puts "leaves [llength [leaf_part::leaves]]"
set left [leaf_part::reattach $pins 30 reattach_dry]
puts "left where they were: [llength $left]"
