# ----------------------------------------------------------------------------
# floorplan.tcl  MAC bank SRAM columns and pins
# ----------------------------------------------------------------------------

source $::env(FLOW_LIB)/floorplan.tcl

# ============================================================================
# SRAM columns
# ============================================================================

# Ways 0 to 7 stand in four columns of two, bottom up from the south edge:
# MY, gap, R0 on the west and again on the east. Each gap holds the per-way
# compare at the pins of the SRAMs on both sides of it, and the strip along
# the north edge holds the way select and the port registers.
set gap   15.12
set ways  [instances_of fakeram_256x128]
if {[llength $ways] != 8} {
  error "mac_bank: [llength $ways] SRAMs of fakeram_256x128 found, 8 expected"
}
lassign [master_size fakeram_256x128] width height
lassign [core_box] xl yl xh yh

place_sram_column [lrange $ways 0 1] $xl $yl MY
place_sram_column [lrange $ways 2 3] [expr {$xl + $width + $gap}] $yl R0
place_sram_column [lrange $ways 4 5] [expr {$xh - 2 * $width - $gap}] $yl MY
place_sram_column [lrange $ways 6 7] [expr {$xh - $width}] $yl R0

foreach name $ways {
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# ============================================================================
# Pins
# ============================================================================

# Every port faces the spine on the north edge. The copies north of the spine
# are mirrored at the top, so there their ports face south.
set request  [concat req_valid [bus req_data 131 0] req_credit]
set response [concat rsp_valid [bus rsp_data 38 0]]
set events   [concat evt_valid [bus evt_data 127 0] evt_credit]
set control  [concat clk rst_n test_mode scan_en [bus scan_in 1 0] [bus scan_out 1 0] \
                     age_tick [bus age_window 2 0] age_req age_grant init_done]

place_edge_pins north [concat $request $control $response $events] {M5} 0.02 0.98
