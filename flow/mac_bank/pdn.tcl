# ----------------------------------------------------------------------------
# pdn.tcl  MAC bank grid, M1 to M5
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
# Cells added since synthesis (scan flops, ties, taps) are joined here, so
# that the grid check sees every supply pin.
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard cells
# ============================================================================

# The M5 straps are the partition's supply pins, which the top joins from M6.
# The SRAM columns span the core's height, so M4 links through the gaps
# between stacked SRAMs join the straps over them to those over the logic
# (pdn_post.tcl).
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ============================================================================
# SRAMs
# ============================================================================

# The core's M5 straps run on over every SRAM and take its M4 rails. The
# SRAMs get no straps of their own, which would end at the halo apart from
# the core's and leave each SRAM on an island that no supply pin reaches.
define_pdn_grid -name sram -macro -cells {fakeram_256x128} -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}
