# ----------------------------------------------------------------------------
# floorplan.tcl  MAC bank SRAM pairs and pins
# ----------------------------------------------------------------------------

source $::env(FLOW_LIB)/floorplan.tcl

# ============================================================================
# Ways
# ============================================================================

set ways [instances_of fakeram_256x128]
set handle [open $::env(BANK_PACKAGE)]
set package [read $handle]
close $handle
if {![regexp {localparam\s+int\s+BANK_WAYS\s*=\s*(\d+)\s*;} $package -> bank_ways]} {
  error "mac_bank: BANK_WAYS not found in $::env(BANK_PACKAGE)"
}
if {[llength $ways] != $bank_ways || $bank_ways < 6 || $bank_ways > 10} {
  error "mac_bank: [llength $ways] SRAMs of fakeram_256x128 found, BANK_WAYS is $bank_ways (6 to 10)"
}

# ============================================================================
# SRAM columns
# ============================================================================

# The SRAMs obstruct M1 to M4 and the partition routes no higher than M5, so
# no route crosses an SRAM horizontally. Ways 0 to 2 stand in one column on
# the west edge (MY) and ways 3 to 5 in one on the east edge (R0), their pins
# facing the logic between them, which spans the full height and holds the
# compare, decide and write buffer stages. An odd way count leaves the west
# column the taller.
lassign [master_size fakeram_256x128] width height
lassign [core_box] xl yl xh yh
set west [expr {($bank_ways + 1) / 2}]
if {$yl + $west * $height + ($west - 1) * 0.54 > $yh} {
  error "mac_bank: a column of $west SRAMs does not fit the core's height"
}
place_sram_column [lrange $ways 0 [expr {$west - 1}]] $xl $yl MY
place_sram_column [lrange $ways $west end] [expr {$xh - $width - 0.1}] $yl R0

foreach name $ways {
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# ============================================================================
# Pins
# ============================================================================

# Every port faces the top's band on the north edge, over the logic between
# the columns, on M3 and M5 in turn.
set request  [concat req_valid [bus req_data 131 0] req_credit]
set response [concat rsp_valid rsp_write [bus rsp_data 38 0]]
set events   [concat evt_valid [bus evt_data 127 0] evt_credit]
set control  [concat clk rst_n test_mode scan_en [bus scan_in 1 0] [bus scan_out 1 0] \
                     age_tick age_enable [bus age_window 2 0] age_req age_grant init_done]

lassign [die_box] die_xl die_yl die_xh die_yh
set from [expr {($xl + $width + 1.08 - $die_xl) / ($die_xh - $die_xl)}]
set to   [expr {($xh - $width - 1.08 - $die_xl) / ($die_xh - $die_xl)}]
place_edge_pins north [concat $request $control $response $events] {M5 M3} $from $to
