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

# The west edge takes the three wide interfaces in the forwarding pipe's
# field order, north to south, because that neighbour abuts without a
# channel: descriptor, result, notification. They take the northern two
# thirds of the edge, so that every port register stands within about
# 200 um of the band. The rest stands on the north edge; the east and south
# edges have no pins.
set descriptor   [concat desc_valid desc_ready [bus desc_data 175 0]]
set result       [concat res_valid res_ready [bus res_data 95 0]]
set notification [concat ntf_valid ntf_ready [bus ntf_data 127 0]]
place_edge_pins west [concat $descriptor $result $notification] {M4 M6} 0.015 0.65

set axi [concat axi_awvalid axi_awready [bus axi_awaddr 15 0] axi_wvalid axi_wready \
                [bus axi_wdata 31 0] [bus axi_wstrb 3 0] axi_bvalid axi_bready [bus axi_bresp 1 0] \
                axi_arvalid axi_arready [bus axi_araddr 15 0] axi_rvalid axi_rready \
                [bus axi_rdata 31 0] [bus axi_rresp 1 0]]
set clocks [list clk ctl_clk_en rst_n ctl_rst_n]
set test   [concat test_mode scan_en scan_in\[10\] scan_in\[11\] scan_out\[10\] scan_out\[11\]]
place_edge_pins north [concat $test $clocks $axi] {M5 M7} 0.05 0.95

# Each partition's scan ports stand on M3 right above the partition's own
# scan pins, four tracks apart, so that a chain's way in and out crosses
# only the band. In run T8 they stood at the west end of the north edge, and
# scan_in[7] reached bank 3 across 400 um (-112 ps at global routing).
set scan_ports [dict create u_bank0 {0 1} u_bank1 {2 3} u_bank2 {4 5} u_bank3 {6 7} u_resolve {8 9}]
set m3 [[ord::get_db_tech] findLayer M3]
set m3_grid [[ord::get_db_block] findTrackGrid $m3]
set m3_tracks [$m3_grid getGridX]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set m3_origin [lindex $m3_tracks 0]
set m3_pitch [expr {[lindex $m3_tracks 1] - [lindex $m3_tracks 0]}]
set m3_width [expr {[$m3 getWidth] / double($unit)}]
dict for {name chains} $scan_ports {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "evpn_top: no partition $name for its scan ports"
  }
  set box [[$inst findITerm "scan_in\[0\]"] getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set ports [list scan_in\[[lindex $chains 0]\] scan_in\[[lindex $chains 1]\] \
                  scan_out\[[lindex $chains 0]\] scan_out\[[lindex $chains 1]\]]
  set index 0
  foreach port $ports {
    set x [expr {$centre + ($index - 1.5) * 4 * $m3_pitch}]
    set x [expr {$m3_origin + round(($x - $m3_origin) / double($m3_pitch)) * $m3_pitch}]
    place_pin -pin_name $port -layer M3 -location [list [expr {$x / double($unit)}] [lindex [die_box] 3]] \
      -pin_size [list $m3_width 0.5] -force_to_die_boundary
    incr index
  }
}

# ============================================================================
# Control clock gate
# ============================================================================

# The gate's enable comes from ctl_clk_en half a core period after the
# chip's registers, and the gate is clocked near the root of the tree, about
# 340 ps ahead of the registers. In run T9 it was placed 84 um from the pin
# and missed setup by 46.8 ps at global routing, of which 26 ps were wire
# and the library setup of the RVT gate 69 ps. An inclusive region holds it
# under the pin, and it takes the SLVT gate of the same size.
set block [ord::get_db_block]
set gate [$block findInst u_ctl_clock_gate.u_icg]
if {$gate eq "NULL"} {
  error "evpn_top: no control clock gate u_ctl_clock_gate.u_icg"
}
$gate swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set pin_box [[$block findBTerm ctl_clk_en] getBBox]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [core_box] xl yl xh yh
set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set region [odb::dbRegion_create $block ctl_clock_gate]
odb::dbBox_create $region [expr {$centre - 4 * $unit}] [expr {round(($yh - 2.16) * $unit)}] \
  [expr {$centre + 4 * $unit}] [expr {round($yh * $unit)}]
set group [odb::dbGroup_create $region ctl_clock_gate]
$group addInst $gate
puts "evpn_top: control clock gate held within 4 um of ctl_clk_en at x [expr {$centre / double($unit)}]"

