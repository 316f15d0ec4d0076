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
# SRAM pairs
# ============================================================================

# Each pair is an MY and an R0 SRAM with their pin edges facing the gap
# between them, which holds that pair's compare and hold buffers. The lower
# row takes the larger half of the pairs, spread from the west to the east
# edge of the core, and the upper row stands over the eastern ones, so that
# the gaps run on as columns. An odd way count leaves the last pair with its
# MY SRAM alone.
set gap     $::env(SRAM_GAP)
set spacing 0.54
lassign [master_size fakeram_256x128] width height
lassign [core_box] xl yl xh yh
set pair_width [expr {2 * $width + $gap}]
set pairs [expr {($bank_ways + 1) / 2}]
set lower [expr {($pairs + 1) / 2}]
set upper [expr {$pairs - $lower}]
set upper_y [expr {$yl + $height + $spacing}]
if {$upper_y + $height > $yh || $lower * $pair_width > $xh - $xl} {
  error "mac_bank: $lower pairs across and two rows do not fit the core"
}

set pair_x {}
for {set i 0} {$i < $lower} {incr i} {
  set offset [expr {$i * ($xh - $xl - $pair_width) / ($lower - 1)}]
  lappend pair_x [expr {$xl + floor($offset / 0.054) * 0.054}]
}

set slots {}
foreach x $pair_x {
  lappend slots [list $x $yl]
}
foreach x [lrange $pair_x end-[expr {$upper - 1}] end] {
  lappend slots [list $x $upper_y]
}
for {set i 0} {$i < $pairs} {incr i} {
  lassign [lindex $slots $i] x y
  place_sram_column [lrange $ways [expr {2 * $i}] [expr {2 * $i}]] $x $y MY
  set partner [lindex $ways [expr {2 * $i + 1}]]
  if {$partner ne ""} {
    place_sram_column [list $partner] [expr {$x + $width + $gap}] $y R0
  }
}

foreach name $ways {
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# ============================================================================
# Pins
# ============================================================================

# Every port faces the spine on the north edge. The copies north of the spine
# are mirrored at the top, so there their ports face south. Only M5 crosses
# an SRAM, so the pins stand over the free upper corner west of the upper
# pairs, where the port registers and the way select sit.
set request  [concat req_valid [bus req_data 131 0] req_credit]
set response [concat rsp_valid [bus rsp_data 38 0]]
set events   [concat evt_valid [bus evt_data 127 0] evt_credit]
set control  [concat clk rst_n test_mode scan_en [bus scan_in 1 0] [bus scan_out 1 0] \
                     age_tick [bus age_window 2 0] age_req age_grant init_done]

lassign [die_box] die_xl die_yl die_xh die_yh
set pins_to 0.98
if {$upper > 0 && $upper < $lower} {
  set free_x [expr {[lindex $pair_x end-[expr {$upper - 1}]] - 1.08}]
  set pins_to [expr {($free_x - $die_xl) / ($die_xh - $die_xl)}]
}
place_edge_pins north [concat $request $control $response $events] {M5} 0.02 $pins_to
