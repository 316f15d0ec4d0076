# ----------------------------------------------------------------------------
# macros_fixed.tcl  Macro placement check ahead of the macro placer
# ----------------------------------------------------------------------------

# The SRAMs were placed with the outline. Any left unplaced is an error here,
# before the macro placer could move it off the plan.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] is not placed by the floorplan"
  }
}
