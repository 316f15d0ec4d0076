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

# Four columns of two SRAMs (16.72 um by 84 um) with their 1.08 um halos
# block 12,440 um2 of the core. Synthesis gave 3,160 um2 of standard cells
# and 4,800 flops, 3,510 um2 with scan flops, so 52% needs 6,760 um2 free and
# a core of 19,200 um2: 103.7 um wide (two logic gaps of 15.12 um and a middle
# strip of 4.4 um) by 185.2 um (a port strip of 15.6 um on the north).
export DIE_AREA  = 0 0 105.84 187.38
export CORE_AREA = 1.08 1.08 104.76 186.30

# ============================================================================
# Routing
# ============================================================================

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY = 0.62
