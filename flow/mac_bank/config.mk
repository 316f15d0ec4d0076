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

# Six ways stand as three mirrored pairs, two along the south edge and one
# over the eastern of them. Synthesis gave 2,990 um2 of standard cells and
# 4,521 flops, 3,319 um2 with scan flops, so 52% needs 6,380 um2 free. Two
# pairs with gaps of 11.88 um span 90.72 um, and two SRAM rows with the upper
# halo 170.7 um. A core of 90.72 um by 171.99 um (637 rows) has 15,603 um2,
# of which the SRAMs and their halos block 9,180 um2, leaving 6,420 um2 for
# 51.7%. The free corner west of the upper pair, 42.7 um by 86.4 um, holds
# the port registers and the way select.
export SRAM_GAP     = 11.88
export BANK_PACKAGE = $(RTL_DIR)/evpn_pkg.sv
export DIE_AREA     = 0 0 92.88 174.15
export CORE_AREA    = 1.08 1.08 91.80 173.07

# ============================================================================
# Routing
# ============================================================================

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY = 0.62
