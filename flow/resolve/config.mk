# ----------------------------------------------------------------------------
# config.mk  Resolution partition flow settings
# ----------------------------------------------------------------------------

export DESIGN_NAME = resolve
SRAM_MASTERS       = fakeram_256x128 fakeram_256x64

include $(dir $(lastword $(MAKEFILE_LIST)))/../lib/common.mk

# ============================================================================
# Sources
# ============================================================================

RTL_DIR = $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(or $(DESIGN_FILES), \
                         $(RTL_DIR)/evpn_pkg.sv $(wildcard $(RTL_DIR)/resolve*.sv) \
                         $(RTL_DIR)/sram_256x128.sv $(RTL_DIR)/sram_256x64.sv \
                         $(RTL_DIR)/clock_gate.sv)

# ============================================================================
# Floorplan
# ============================================================================

# The ES table and the four BD ways stand in one column along the west edge,
# 254 um tall, and the four group ways in one along the east edge, with the
# logic between them. Only M5 crosses an SRAM. A row of SRAM columns under a
# band overflowed at global routing, and so did side columns with the ES
# table standing between them, by some 13 nets that crossed it (runs/, first
# routing record). The bank's two-column layout routed at 30%, so resolve
# takes the same form at 35%, with a logic region 26 um wide. The first
# synthesis gave 2,840 um2 with scan flops. The columns block 7,581 um2 with
# their halos, so a core of 61.722 um by 254.34 um (942 rows) leaves
# 8,117 um2, for 35%.
export DIE_AREA  = 0 0 63.882 256.5
export CORE_AREA = 1.08 1.08 62.802 255.42

# ============================================================================
# Routing
# ============================================================================

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# ============================================================================
# Clock tree
# ============================================================================

# The register tree is balanced against the gated trees after the tree is
# built (flow/lib/tree_trim.tcl).
export EVPN_TREE_TRIM = 1

# The final stage's timing ECO: threshold-voltage swaps on the failing setup
# paths of the routed database (flow/lib/eco_vt.tcl).
export EVPN_ECO_TCL = $(FLOW_LIB)/eco_vt.tcl

# Then the routed ECO (flow/lib/eco_route.tcl). Run F5's detailed routing
# ended with 13 violations, all between the M4 supply links and nets of SRAM
# pins that the links pass at the pins' height; the ECO pulls those link ends
# 1 um back from the pin edge and routes the nets again.
export EVPN_ECO_ROUTE_TCL = $(FLOW_LIB)/eco_route.tcl

# Last, the hold ECO (flow/lib/eco_hold.tcl): buffers ahead of the endpoints
# still short of hold after the swaps, their nets routed again incrementally.
# A design repair on the routed parasitics, 5 % under the slew and
# capacitance bounds, comes first: run F9's mac_bank read 331 ps of slew at
# SS against 320 at 17 loads of one buffer after the routed ECO's route,
# which the Vt stage cannot mend by a swap.
export EVPN_ECO_HOLD_TCL    = $(FLOW_LIB)/eco_hold.tcl
export EVPN_ECO_HOLD_REPAIR = 5
export EVPN_ECO_LINK_CLEAR = 1.0

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY = 0.62
