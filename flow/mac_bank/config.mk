# ----------------------------------------------------------------------------
# config.mk  MAC bank partition flow settings
# ----------------------------------------------------------------------------

export DESIGN_NAME = mac_bank
SRAM_MASTERS       = fakeram_256x128

include $(dir $(lastword $(MAKEFILE_LIST)))/../lib/common.mk

# ============================================================================
# Sources
# ============================================================================

RTL_DIR = $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(or $(DESIGN_FILES), \
                         $(RTL_DIR)/evpn_pkg.sv $(wildcard $(RTL_DIR)/mac_bank*.sv) \
                         $(RTL_DIR)/sram_256x128.sv $(RTL_DIR)/clock_gate.sv)

# ============================================================================
# Floorplan
# ============================================================================

# The six ways stand in two columns of three, 253 um tall, along the west
# and east edges, with the logic between them. Only M5 crosses an SRAM, and
# at the plan's 52% every layout tried overflowed at global routing: two
# rows of pairs, one row under a band, pairs in columns, and these columns
# (runs/, first routing record). These columns gave the least overflow, all
# of it vertical in the logic region, where the 768 read-data bits of the
# ways converge on the compare and decide stages. At 40% (32.8 um) it still
# overflowed by about a tenth of that region's tracks, and a region of
# 43.6 um at 30% routed. Synthesis now gives 6,881 um2 of cells with scan
# flops, of which the event FIFO of 32 entries takes 2,881 um2; at 43.6 um
# they stood at 62.4%, and global routing of run F10 did not converge. The
# region is therefore 77.7 um wide: the columns block 9,048 um2 with their
# halos, so a core of 113.4 um by 253.26 um (938 rows) leaves 19,670 um2,
# for 35%.
export BANK_PACKAGE = $(RTL_DIR)/evpn_pkg.sv
export DIE_AREA     = 0 0 115.56 255.42
export CORE_AREA    = 1.08 1.08 114.48 254.34

# ============================================================================
# Routing
# ============================================================================

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Each tie load gets a tie of its own before global routing
# (flow/lib/grt_pre.tcl): in run F13 one tie drove 68 pins over the block.
export EVPN_TIE_PART = 1

# ============================================================================
# Clock tree
# ============================================================================

# The register tree is balanced against the gated trees after the tree is
# built (flow/lib/tree_trim.tcl).
export EVPN_TREE_TRIM = 1
# Clock nets whose pins see over 50 ps at the slow corner after the tree are
# split (flow/lib/leaf_split.tcl): F11's route left 47 clock pins over 60 ps
# in 11 leaves of u_decide and u_write_buffer, 50 to 70 um from their leaf
# buffer.
export EVPN_LEAF_SLEW = 50

# The final stage's timing ECO: threshold-voltage swaps on the failing setup
# paths of the routed database (flow/lib/eco_vt.tcl).
export EVPN_ECO_TCL = $(FLOW_LIB)/eco_vt.tcl
# The cells at the failing endpoints may take their faster twin too: in
# F16 the worst miss after the swaps was the enable of an RVT clock gate
# in u_decide, whose SLVT twin has a shorter setup time (run F16V).
export EVPN_ECO_VT_ENDPOINTS = 1

# Last, the hold ECO (flow/lib/eco_hold.tcl) on the routed parasitics: a
# design repair 5 % under the slew and capacitance bounds, a setup repair
# by sizing to 5 ps in the functional mode, and buffers ahead of the
# endpoints still short of hold, with only the changed nets routed again.
# F13's routed slack was -20.7 ps after the swaps, on paths whose cells
# were already SLVT, and its routed ECO, which routed every net again, lost
# 64.8 ps. F15's repair to 15 ps changed 156 cells, and the route of their
# 454 nets lost 51.7 ps: the margin is now the smallest that leaves room
# for the hold buffers' rerouted nets.
export EVPN_ECO_HOLD_TCL    = $(FLOW_LIB)/eco_hold.tcl
export EVPN_ECO_HOLD_REPAIR = 5
export EVPN_ECO_HOLD_SETUP_REPAIR = 5
export EVPN_ECO_CLOCK_LEAVES = 16

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY = 0.62

# Run F10P lost 47.6 ps of setup from global route (+9.3 ps) to the routed
# database (-38.3 ps), so the repairs up to global route aim 50 ps above
# the clock rather than the flow's 20.
export SETUP_SLACK_MARGIN = 50
