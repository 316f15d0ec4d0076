# ----------------------------------------------------------------------------
# common.mk  ORFS settings shared by every level
# ----------------------------------------------------------------------------

export FLOW_LIB := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_LIB)/../..)
LEVEL_DIR   := $(PROJECT_DIR)/flow/$(DESIGN_NAME)

export PLATFORM        = asap7
export DESIGN_NICKNAME = $(DESIGN_NAME)

# Sources come from the level's design description once it names them.
DESIGN_JSON  = $(PROJECT_DIR)/designs/$(DESIGN_NAME).json
DESIGN_FILES = $(if $(wildcard $(DESIGN_JSON)),$(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))))

# ============================================================================
# Libraries and corners
# ============================================================================

# LVT comes first, so flops and clock buffers are LVT; SLVT is left to repair.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

FAKERAM_LIBS     = $(foreach ram,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FAKERAM_LIBS) $(SLOW_BLOCK_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAKERAM_LIBS) $(FAST_BLOCK_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(FAKERAM_LIBS) $(TYPICAL_BLOCK_LIBS)
export ADDITIONAL_LIBS = $(FAKERAM_LIBS) $(SLOW_BLOCK_LIBS)
export ADDITIONAL_LEFS = $(foreach ram,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(ram).lef) $(BLOCK_LEFS)

export LAYER_PARASITICS_FILE = $(FLOW_LIB)/setup.tcl

include $(FLOW_LIB)/synth.mk

# ============================================================================
# Floorplan
# ============================================================================

export FOOTPRINT_TCL       = $(LEVEL_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_LIB)/macros_fixed.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_LIB)/scan.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_LIB)/pdn_post.tcl
export MACRO_PLACE_HALO    = 1.08 1.08
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# ============================================================================
# Placement and repair
# ============================================================================

export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT       = 100
# Repair aims 20 ps past zero, and design repair at 75% of the slew limit and
# 90% of the capacitance limit: the first routed partitions lost 40 to 50 ps
# of setup from the tree to the extracted route, and their long select nets
# in the decide stage and the DF logic ended at 0.35 ns against 0.32.
export SETUP_SLACK_MARGIN    = 20
export SLEW_MARGIN           = 25
export CAP_MARGIN            = 10
export HOLD_SLACK_MARGIN     = 10
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIB)/connect.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB)/connect.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_LIB)/connect.tcl

# ============================================================================
# Clock tree
# ============================================================================

# Scan chains are stitched on the placed database and the SRAM clock pins
# held off the tree (cts_pre.tcl); after the tree, the SRAMs join register
# leaves and timing is repaired against the tree with the SDC read again
# (cts_post.tcl), so the stock repair inside the step is skipped. The tree is
# built of LVT buffers of 8 to 16, and without a rule, which grt_pre.tcl adds before routing.
export EVPN_SDC               = $(PROJECT_DIR)/constraints/$(DESIGN_NAME).sdc
export EVPN_SDC_MODE          = all
export PRE_CTS_TCL            = $(FLOW_LIB)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_LIB)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Leaf clusters of at most 12 sinks. On F3, with the builder's own
# clustering, one leaf of resolve ran 112 um and its far pins saw 99 ps of
# clock slew against 60. On F4 a cluster diameter of 40 (in the builder's
# wire units of 1.35 um) with no size found no solution at the default size
# of 20 and took 30: routed mac_bank had 107 of 4,514 clock pins over 60 ps at
# TT, worst 94.7 ps on a leaf of 30 sinks over 19 x 79 um. On F5's mac_bank
# placement (estimated wires, TT) the worst clock pin read 76.6 ps with
# 8 pins over 60 for diameter 40, 70.1 ps with 1 over for size 10 and
# diameter 40, and 61.7 ps with 1 over for size 12 alone.
export CTS_ARGS               = -sink_clustering_enable -sink_clustering_size 12 \
                                -repair_clock_nets \
                                -buf_list "BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L" \
                                -root_buf BUFx16f_ASAP7_75t_L -apply_ndr none
export SKIP_REPORT_METRICS    = 1

# ============================================================================
# Routing and finishing
# ============================================================================

# Antennas are repaired at global and detailed route. The stock power
# recovery at global route stays off: its power report stops with STA-0103
# when two corners are loaded.
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_LIB)/grt_pre.tcl
export RECOVER_POWER          = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export PRE_FINAL_REPORT_TCL   = $(FLOW_LIB)/final_pre.tcl
