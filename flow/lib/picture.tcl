# ----------------------------------------------------------------------------
# picture.tcl  Placement picture of one level
# ----------------------------------------------------------------------------

read_db $::env(ODB)

# Cells and macros without wires or names, about 600 pixels on the long
# side. Small cells are drawn only in the detailed view.
set die  [[ord::get_db_block] getDieArea]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set long [expr {max([$die dx], [$die dy]) / double($unit)}]
set width [expr {round(600.0 * [$die dx] / double($unit) / $long)}]

save_image -width $width \
  -display_option {Nets/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(IMAGE)
