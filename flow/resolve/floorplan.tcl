# ----------------------------------------------------------------------------
# floorplan.tcl  Resolution SRAM columns and pins
# ----------------------------------------------------------------------------

source $::env(FLOW_LIB)/floorplan.tcl

# ============================================================================
# SRAM columns
# ============================================================================

# One row of five columns, west to east: the ES table (MY), gap, BD ways 0
# and 1 (R0), BD ways 2 and 3 (MY), gap, group ways 0 and 1 (R0), group ways
# 2 and 3 (MY), gap. The ES and BD tables, read from the intake, sit at the
# west end next to the intake registers, and the group table, read from the
# reorder-buffer head, at the east end.
set gap    15.12
set es     [instances_of fakeram_256x128]
set tables [instances_of fakeram_256x64]
set bd     [lsearch -all -inline -glob $tables *bd_table*]
set group  [lsearch -all -inline -glob $tables *ag_table*]
if {[llength $es] != 1 || [llength $bd] != 4 || [llength $group] != 4} {
  error "resolve: found [llength $es] ES, [llength $bd] BD and [llength $group] group SRAMs, expected 1, 4 and 4"
}
lassign [master_size fakeram_256x128] width height
lassign [core_box] xl yl xh yh
set row_y [expr {$yl + round(($yh - $yl - $height) / 2 / 0.27) * 0.27}]

set x $xl
place_sram_column $es $x $row_y MY
set x [expr {$x + $width + $gap}]
place_sram_column [lrange $bd 0 1] $x $row_y R0
set x [expr {$x + $width}]
place_sram_column [lrange $bd 2 3] $x $row_y MY
set x [expr {$x + $width + $gap}]
place_sram_column [lrange $group 0 1] $x $row_y R0
set x [expr {$x + $width}]
place_sram_column [lrange $group 2 3] $x $row_y MY

foreach name [concat $es $tables] {
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# ============================================================================
# Pins
# ============================================================================

# The intake, the configuration and the result face the west strip of the
# top, and the reorder-buffer head and the learn check face the spine east.
set intake  [concat in_valid [bus in_kind 1 0] [bus in_tag 4 0] [bus in_data 137 0]]
set config  [concat [bus cfg_engine 1 0] [bus cfg_digest 28 0]]
set result  [concat rs_valid [bus rs_data 95 0]]
set control [concat clk rst_n test_mode scan_en [bus scan_in 1 0] [bus scan_out 1 0] init_done]
set head    [concat hd_valid [bus hd_tag 4 0] [bus hd_data 31 0]]
set learn   [list lk_valid lk_learn]

place_edge_pins west [concat $intake $control $config $result] {M4} 0.02 0.98
place_edge_pins east [concat $learn $head] {M4} 0.3 0.7
