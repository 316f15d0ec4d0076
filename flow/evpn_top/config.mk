# ----------------------------------------------------------------------------
# config.mk  Top-level flow settings
# ----------------------------------------------------------------------------

export DESIGN_NAME = evpn_top
SRAM_MASTERS       =

# ============================================================================
# Partitions
# ============================================================================

# Each partition comes in as its abstract LEF and one timing model a corner,
# written from its placed database.
VIEWS           = $(PROJECT_DIR)/build/mac_bank/views $(PROJECT_DIR)/build/resolve/views
BLOCK_LEFS      = $(foreach view,$(VIEWS),$(view)/$(notdir $(patsubst %/views,%,$(view))).lef)
SLOW_BLOCK_LIBS = $(foreach view,$(VIEWS),$(view)/$(notdir $(patsubst %/views,%,$(view)))_slow.lib)
FAST_BLOCK_LIBS = $(foreach view,$(VIEWS),$(view)/$(notdir $(patsubst %/views,%,$(view)))_fast.lib)
TYPICAL_BLOCK_LIBS = $(foreach view,$(VIEWS),$(view)/$(notdir $(patsubst %/views,%,$(view)))_typical.lib)

include $(dir $(lastword $(MAKEFILE_LIST)))/../lib/common.mk

# ============================================================================
# Sources
# ============================================================================

RTL_DIR = $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(RTL_DIR)/evpn_pkg.sv $(RTL_DIR)/evpn_top.sv $(wildcard $(RTL_DIR)/top_*.sv) \
                       $(RTL_DIR)/clock_gate.sv $(RTL_DIR)/reset_sync.sv

# ============================================================================
# Floorplan
# ============================================================================

# Across: a west strip of 10.8 um for the intake and output registers, two
# banks of 112.32 um and a channel of 10.8 um. Up: two banks of 190.35 um, the
# spine of 99.36 um (resolve's height), two channels of 10.8 um and a north
# strip of 16.2 um. Margins of 1.08 um. The first synthesis gave 5,120 um2 of
# the top's own cells (5,840 um2 with scan flops), which the strips and the
# spine east of resolve (about 100 um by 99 um) hold at about 30%.
export DIE_AREA  = 0 0 248.4 520.02
export CORE_AREA = 1.08 1.08 247.32 518.94

# ============================================================================
# Routing
# ============================================================================

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY = 0.55
