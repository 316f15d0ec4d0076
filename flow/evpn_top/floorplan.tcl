# ----------------------------------------------------------------------------
# floorplan.tcl  Top partitions and pins
# ----------------------------------------------------------------------------

source $::env(FLOW_LIB)/floorplan.tcl

# ============================================================================
# Partitions
# ============================================================================

# A strip along the west edge holds the intake and output registers, and one
# along the north edge the register block. The spine at mid-height holds
# resolve at its west end and the dispatch, reorder buffer and notification
# queue east of it. Banks 0 and 1 stand south of the spine in R0 and banks 2
# and 3 north of it in MX, so that every bank's port edge faces the spine.
# The bank columns stand at the east edge with one channel between them, and
# the width left over goes to the west strip.
set north_strip 16.2
set channel     10.8

set banks [instances_of mac_bank]
set tables [instances_of resolve]
if {[llength $banks] != 4 || [llength $tables] != 1} {
  error "evpn_top: [llength $banks] mac_bank and [llength $tables] resolve found, 4 and 1 expected"
}
lassign [master_size mac_bank] bank_width bank_height
lassign [master_size resolve] table_width table_height
lassign [core_box] xl yl xh yh

# The east column stands flush with the core's east edge, less the 24 nm by
# which place_macro moves a block onto the track grid.
set east_x  [expr {$xh - $bank_width - 0.108}]
set west_x  [expr {$east_x - $channel - $bank_width}]
set spine_y [expr {$yl + $bank_height + $channel}]
set north_y [expr {$yh - $north_strip - $bank_height}]
set spine_height [expr {$north_y - $channel - $spine_y}]
if {$west_x - $xl < $channel || $spine_height < $table_height || $table_width > $xh - $west_x} {
  error "evpn_top: the outline does not fit, west strip [expr {$west_x - $xl}] um, spine $spine_height um"
}

place_macro -macro_name [lindex $banks 0] -location [list $west_x $yl]    -orientation R0
place_macro -macro_name [lindex $banks 1] -location [list $east_x $yl]    -orientation R0
place_macro -macro_name [lindex $banks 2] -location [list $west_x $north_y] -orientation MX
place_macro -macro_name [lindex $banks 3] -location [list $east_x $north_y] -orientation MX

set table_y [expr {$spine_y + round(($spine_height - $table_height) / 2 / 0.27) * 0.27}]
place_macro -macro_name $tables -location [list $west_x $table_y] -orientation R0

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
