# ----------------------------------------------------------------------------
# floorplan.tcl  Top partitions and pins
# ----------------------------------------------------------------------------

source $::env(FLOW_LIB)/floorplan.tcl

# ============================================================================
# Partitions
# ============================================================================

# The partitions stand in one row along the south edge, west to east resolve
# and banks 0 to 3, a channel apart, each with its ports on its north edge.
# The band north of the row holds the dispatch, reorder buffer, notification
# queue and register block, and a strip along the west edge the intake and
# output registers. resolve stands at the west end, next to the result pins.
set channel 10.8

set banks [instances_of mac_bank]
set tables [instances_of resolve]
if {[llength $banks] != 4 || [llength $tables] != 1} {
  error "evpn_top: [llength $banks] mac_bank and [llength $tables] resolve found, 4 and 1 expected"
}
lassign [master_size mac_bank] bank_width bank_height
lassign [master_size resolve] table_width table_height
lassign [core_box] xl yl xh yh

# The row stands flush with the core's east edge, less the 24 nm by which
# place_macro moves a block onto the track grid.
set row [concat $tables $banks]
set row_width [expr {4 * $bank_width + $table_width + 4 * $channel}]
set x [expr {$xh - $row_width - 0.108}]
if {$x - $xl < 40.0 || $yh - $yl - $bank_height < 40.0} {
  error "evpn_top: the outline does not fit, west strip [expr {$x - $xl}] um, band [expr {$yh - $yl - $bank_height}] um"
}
foreach name $row {
  place_macro -macro_name $name -location [list $x $yl] -orientation R0
  lassign [master_size [[[[ord::get_db_block] findInst $name] getMaster] getName]] width height
  set x [expr {$x + $width + $channel}]
}

foreach name [concat $banks $tables] {
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# ============================================================================
# Pins
# ============================================================================

# The west edge takes the three wide interfaces, north to south, in the
# forwarding pipe's field order, because that neighbour abuts without a
# channel. The rest stands on the north edge; the east and south edges have
# no pins.
set descriptor   [concat desc_valid desc_ready [bus desc_data 175 0]]
set result       [concat res_valid res_ready [bus res_data 95 0]]
set notification [concat ntf_valid ntf_ready [bus ntf_data 127 0]]
place_edge_pins west [concat $descriptor $result $notification] {M4 M6} 0.02 0.98

set axi [concat axi_awvalid axi_awready [bus axi_awaddr 15 0] axi_wvalid axi_wready \
                [bus axi_wdata 31 0] [bus axi_wstrb 3 0] axi_bvalid axi_bready [bus axi_bresp 1 0] \
                axi_arvalid axi_arready [bus axi_araddr 15 0] axi_rvalid axi_rready \
                [bus axi_rdata 31 0] [bus axi_rresp 1 0]]
set clocks [list clk ctl_clk_en rst_n ctl_rst_n]
set test   [concat test_mode scan_en [bus scan_in 11 0] [bus scan_out 11 0]]
place_edge_pins north [concat $test $clocks $axi] {M5 M7} 0.05 0.95
