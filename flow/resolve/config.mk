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

# Five SRAM columns of 84 um in one row at mid-height block 89 um by
# 86.2 um of the core with their 1.08 um halos. The first synthesis gave
# 2,590 um2 of standard cells, 2,840 um2 with scan flops, so 54% needs
# 5,250 um2 free and a core of 12,920 um2: 133.1 um wide (three logic gaps
# of 15.12 um and an east strip of 17 um) by 97.2 um.
export DIE_AREA  = 0 0 135.216 99.36
export CORE_AREA = 1.08 1.08 134.136 98.28

# ============================================================================
# Routing
# ============================================================================

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY = 0.62
