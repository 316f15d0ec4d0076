# ----------------------------------------------------------------------------
# pdn.tcl  Top grid, M6 and M7 straps under an M8 and M9 mesh
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
# Cells added since synthesis (scan flops, ties, taps) are joined here, so
# that the grid check sees every supply pin.
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard cells and straps
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32  -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 8.64  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 0.32  -pitch 25.0  -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.32  -pitch 25.0  -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays between M6 and M7, and between M8 and M9, break the
# kit's cut spacing, so both connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Partitions
# ============================================================================

# Each partition's supply pins are its M5 straps, which the top's M6 straps
# cross and take.
define_pdn_grid -name partitions -macro -cells {mac_bank resolve} -voltage_domains CORE \
  -grid_over_boundary
add_pdn_connect -grid partitions -layers {M5 M6} -cut_pitch {0.34 0.08}
