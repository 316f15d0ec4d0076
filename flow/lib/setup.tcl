# ----------------------------------------------------------------------------
# setup.tcl  Wire parasitics for every stage
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 at 19, so clock wires are estimated on M5.
set_wire_rc -clock -layer M5
