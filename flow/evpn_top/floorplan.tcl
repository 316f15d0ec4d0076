# ----------------------------------------------------------------------------
# floorplan.tcl  Top partitions and pins
# ----------------------------------------------------------------------------

source $::env(FLOW_LIB)/floorplan.tcl

# ============================================================================
# Partitions
# ============================================================================

# The partitions stand in two rows on either side of a spine at mid-height,
# each row flush with the core's east edge and its partitions a channel
# apart. South of the spine stand resolve and banks 2 and 3, west to east,
# with their ports on their north edges. North of it stand banks 0 and 1,
# mirrored, so that their ports face the spine as well. The spine holds the
# dispatch, reorder buffer and notification queue, a strip along the west
# edge the intake and output registers, and the corner west of banks 0 and
# 1 the register block. resolve stands at the west end of the south row,
# next to the result pins.
set channel 10.8

set banks [instances_of mac_bank]
set tables [instances_of resolve]
if {[llength $banks] != 4 || [llength $tables] != 1} {
  error "evpn_top: [llength $banks] mac_bank and [llength $tables] resolve found, 4 and 1 expected"
}
lassign [master_size mac_bank] bank_width bank_height
lassign [master_size resolve] table_width table_height
lassign [core_box] xl yl xh yh

# Each row stands flush with the core's east edge, less the 24 nm by which
# place_macro moves a block onto the track grid, and the north row one row
# below the core's north edge for the same reason.
set south [concat $tables [lrange $banks 2 3]]
set north [lrange $banks 0 1]
set south_width [expr {$table_width + 2 * $bank_width + 2 * $channel}]
set north_width [expr {2 * $bank_width + $channel}]
set x [expr {$xh - $south_width - 0.108}]
set north_y [expr {$yh - $bank_height - 0.27}]
set spine [expr {$north_y - $yl - $table_height}]
if {$x - $xl < 40.0 || $spine < 40.0} {
  error "evpn_top: the outline does not fit, west strip [expr {$x - $xl}] um, spine $spine um"
}
foreach name $south {
  place_macro -macro_name $name -location [list $x $yl] -orientation R0
  lassign [master_size [[[[ord::get_db_block] findInst $name] getMaster] getName]] width height
  set x [expr {$x + $width + $channel}]
}
set x [expr {$xh - $north_width - 0.108}]
foreach name $north {
  place_macro -macro_name $name -location [list $x $north_y] -orientation MX
  set x [expr {$x + $bank_width + $channel}]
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
set test   [concat test_mode scan_en [bus scan_in 11 0] [bus scan_out 11 0]]

# The north edge west of banks 0 and 1 takes the rest, over the corner that
# holds the register block. Every partition's scan ports stand there too: a
# chain's way in and out runs down that corner into the spine, where each
# partition has its ports, rather than across the north banks.
place_edge_pins north [concat $test $clocks $axi] {M5 M7} 0.02 0.38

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

# The region's edges lie on the site grid, or the detailed placer can snap
# the gate to a site that overhangs it (DPL-0033).
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set origin [expr {round($xl * $unit)}]
set left  [expr {$origin + (($centre - 4 * $unit - $origin) / $site) * $site}]
set right [expr {$origin + (($centre + 4 * $unit - $origin + $site - 1) / $site) * $site}]
set region [odb::dbRegion_create $block ctl_clock_gate]
odb::dbBox_create $region $left [expr {round(($yh - 2.16) * $unit)}] $right [expr {round($yh * $unit)}]
set group [odb::dbGroup_create $region ctl_clock_gate]
$group addInst $gate
puts "evpn_top: control clock gate held within 4 um of ctl_clk_en at x [expr {$centre / double($unit)}]"

