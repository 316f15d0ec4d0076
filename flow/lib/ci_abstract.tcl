# ----------------------------------------------------------------------------
# ci_abstract.tcl  Abstract LEF of a partition's floorplan for CI
# ----------------------------------------------------------------------------

# Written as views.tcl writes the routed partition's abstract, but without a
# timing model: the top's floorplan reads only the outline and the pins,
# which the partition's floorplan script sets.
read_db $::env(ODB)
write_abstract_lef -bloat_occupied_layers $::env(LEF)

source [file join [file dirname [info script]] abstract_lef.tcl]
puts "ci_abstract: [abstract_lef::add_supply_taps $::env(LEF) 4.0 1.0] supply taps"
puts "ci_abstract: [abstract_lef::fill_obstructions $::env(LEF)] obstructions filled"
