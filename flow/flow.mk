# ----------------------------------------------------------------------------
# flow.mk  Physical-design targets for every level
# ----------------------------------------------------------------------------

FLOW_HOME   ?= /opt/orfs/flow
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR   := build

# The platform's list is replaced on the command line, because the platform
# sets it with '='. DFFHQx4 has no scan twin, so Yosys must map to DFFHQN.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Every run uses a pinned thread count, since results differ between
# counts: two partitions run side by side on a machine of 15 cores.
# mac_bank's detailed route is the longest step of the build (2 h 11 min on
# six threads in run F10P), so mac_bank runs on nine and resolve on six. The
# top runs alone once both are done, and its detailed route took 2 h 34 min
# on eight threads (run T10): it runs on twelve.
THREADS := 6
THREADS_mac_bank := 9
THREADS_evpn_top := 12

# One ORFS run: level, then targets. Its stages are phony targets without
# order between them, so they run one at a time whatever -j this make has:
# under make -j2, do-1_synth once started before do-yosys had written its
# netlist.
orfs = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
         WORK_HOME=$(PROJECT_DIR)/$(BUILD_DIR)/$(1) \
         NUM_CORES=$(or $(THREADS_$(1)),$(THREADS)) DONT_USE_CELLS='$(DONT_USE_CELLS)' $(ORFS_ARGS) $(2)

results = $(BUILD_DIR)/$(1)/results/asap7/$(1)/base

# Environment of the top's hold ECO steps after its clock ECO: the database
# and list that eco_clock.tcl wrote, the final report's parasitics of the
# filled database it started from, and the counts file.
eco_top_hold = ODB_IN=$(PROJECT_DIR)/$(call results,$(1))/6_0_eco_clock.odb \
  ODB_OUT=$(PROJECT_DIR)/$(call results,$(1))/6_1_fill.odb \
  EVPN_ECO_HOLD_TOUCHED=$(PROJECT_DIR)/$(call results,$(1))/6_0_eco_clock.odb.touched \
  EVPN_ECO_HOLD_SPEF=$(PROJECT_DIR)/$(call results,$(1))/6_final.spef \
  EVPN_ECO_HOLD_COUNTS=$(PROJECT_DIR)/$(call results,$(1))/6_0_eco_hold.counts
stamps  = $(BUILD_DIR)/$(1)/stamps

# ============================================================================
# Stage inputs
# ============================================================================

# A stage is redone when the content of its inputs changes, never for a file
# date, because the checkout may be laid anew over an existing build folder.
# Its stamp is rewritten only when the hash of those inputs changes, and the
# stage's result depends on the stamp and on the result before it. Level
# variables not named for a later stage count for synthesis, so that a new
# setting restarts the level rather than be missed. The design description
# counts only through the sources that it names, so that a new bench entry
# restarts nothing.
STAMP = python3 $(PROJECT_DIR)/flow/lib/stamp.py --root $(PROJECT_DIR)

FLOORPLAN_VARS := DIE_AREA CORE_AREA SRAM_GAP BANK_PACKAGE FOOTPRINT_TCL MACRO_PLACEMENT_TCL \
                  POST_FLOORPLAN_TCL PDN_TCL POST_PDN_TCL MACRO_PLACE_HALO MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y \
                  MIN_ROUTING_LAYER MAX_ROUTING_LAYER LAYER_PARASITICS_FILE \
                  SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES
PLACE_VARS     := PLACE_DENSITY GLOBAL_PLACEMENT_ARGS GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN TNS_END_PERCENT \
                  SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN SLEW_MARGIN CAP_MARGIN POST_GLOBAL_PLACE_TCL POST_DETAIL_PLACE_TCL \
                  POST_REPAIR_TIMING_POST_PLACE_TCL CORNERS
CTS_VARS       := EVPN_HOLD_LOCAL EVPN_HOLD_LOCAL_CHAIN EVPN_GATE_REACH EVPN_SRAM_CLOCK_SPAN EVPN_SDC_AFTER_TRIM EVPN_TREE_TRIM EVPN_TREE_LEAVES EVPN_LEAF_SLEW EVPN_SDC PRE_CTS_TCL POST_CTS_TCL EVPN_TOP_CLOCK_TCL SKIP_CTS_REPAIR_TIMING CTS_ARGS SKIP_REPORT_METRICS EVPN_FAST_HOLD_TCL
ROUTE_VARS     := EVPN_TIE_PART EVPN_CLOCK_NDR PRE_GLOBAL_ROUTE_TCL RECOVER_POWER MAX_REPAIR_ANTENNAS_ITER_GRT MAX_REPAIR_ANTENNAS_ITER_DRT
FINAL_VARS     := PRE_FINAL_REPORT_TCL ADDITIONAL_GDS EVPN_ECO_TCL EVPN_ECO_VT_ENDPOINTS EVPN_ECO_ROUTE_TCL EVPN_ECO_HOLD_TCL EVPN_ECO_LINK_CLEAR \
                  EVPN_ECO_CLOCK_TCL EVPN_ECO_TRUNK_DRIVERS EVPN_ECO_TRUNK_PRINT EVPN_ECO_TRUNK_GROUP EVPN_ECO_TRUNK_DELAY \
                  EVPN_ECO_CLOCK_SLEW EVPN_ECO_CLOCK_LEAVES EVPN_ECO_CLOCK_GROUP EVPN_ECO_CLOCK_REACH EVPN_ECO_SIGNAL_SLEW EVPN_ECO_SIGNAL_NETS EVPN_ECO_HOLD_CHAIN \
                  EVPN_ECO_HOLD_REPAIR EVPN_ECO_HOLD_SETUP_REPAIR EVPN_ECO_HOLD_TARGET EVPN_ECO_HOLD_SETUP EVPN_ECO_HOLD_SETUP_FLOOR
FLOORPLAN_FILES := $(PROJECT_DIR)/flow/lib/floorplan.tcl
CTS_FILES       := $(PROJECT_DIR)/flow/lib/cts_pre.tcl $(PROJECT_DIR)/flow/lib/cts_post.tcl $(PROJECT_DIR)/flow/lib/scan_stitch.tcl $(PROJECT_DIR)/flow/lib/tree_trim.tcl $(PROJECT_DIR)/flow/lib/leaf_split.tcl
VIEWS_FILES     := $(PROJECT_DIR)/flow/lib/views.tcl $(PROJECT_DIR)/flow/lib/abstract_lef.tcl
JUDGE_FILES     := $(PROJECT_DIR)/flow/lib/judge.tcl
PICTURE_FILES   := $(PROJECT_DIR)/flow/lib/picture.tcl

.PHONY: FORCE
FORCE:

# ============================================================================
# Stages of one level
# ============================================================================

# Levels that take a hold repair at the fast corner alone, in a session of
# its own after the tree (flow/lib/hold_fast.tcl, named
# by EVPN_FAST_HOLD_TCL in the level's configuration, so that it counts in the
# level's clock tree stamp).
FAST_HOLD_LEVELS := evpn_top

# Levels whose final stage first runs the timing ECO on the filled database
# (flow/lib/eco_vt.tcl, named by EVPN_ECO_TCL in the level's configuration so
# that it counts in the level's final stamp), before the final report writes
# the database, netlist, DEF and parasitics. Not the top: its flow loads both
# corners, where this STA misreads the hold between its two clocks.
ECO_LEVELS := mac_bank resolve

# Levels whose final stage then runs the routed ECO (flow/lib/eco_route.tcl,
# named by EVPN_ECO_ROUTE_TCL in the level's configuration): tie cells for
# each tie load, a buffer at each hold link near zero, a split for each
# clock leaf over the slew bound, supply links pulled back from SRAM pins
# where the level asks, and every signal net routed again. The timing ECO
# then runs once more on its result, with the slew swaps (EVPN_ECO_SLEW).
# mac_bank no longer takes it: routing every net again cost 64.8 ps of setup
# in run F13 (66 ps in F11), and its ties are now parted before global
# routing (flow/lib/grt_pre.tcl).
ECO_ROUTE_LEVELS := resolve

# Levels whose final stage then ends with the hold ECO (flow/lib/eco_hold.tcl,
# named by EVPN_ECO_HOLD_TCL in the level's configuration): buffers ahead of
# the endpoints still short of hold, only their nets routed again.
ECO_HOLD_LEVELS := mac_bank resolve

# Levels whose hold ECO then runs once more, find and edit, without the
# setup repair, on the routes that the first one made. In F16V the first
# round read -6.5 ps of hold with three clock leaves parted but not yet
# routed; once routed, the final report read -17.5 ps at FF, from
# u_issue read data to u_compare/cmp_data, behind a leaf buffer of 60.8 ps.
ECO_HOLD_TWICE_LEVELS := mac_bank

# Levels whose final stage runs the top's routed ECO instead: a final report
# of the filled database for its parasitics, then clock leaves over the slew
# bound split, slow loads given a strong driver
# (flow/lib/eco_clock.tcl, EVPN_ECO_CLOCK_TCL), the slow corner's setup slack
# read at every input pin (flow/lib/eco_hold.tcl, step slack), hold buffers
# counted at the fast corner alone and then at the slow corner alone, each
# at the pin of its path nearest the endpoint with 100 ps of setup slack at
# the slow corner (step count),
# inserted and routed with the changed nets (step edit), and last the
# threshold-voltage swaps on the setup misses (flow/lib/eco_vt.tcl). Run
# T11 (runs/scripts/run_t11.sh) made these steps on T10's database.
ECO_TOP_LEVELS := evpn_top
# The list stands outside the rule template, which is expanded level by
# level: at commit aa87516 they stood inside it, were still empty when
# mac_bank's rules were expanded, and mac_bank's final stage ran without the
# ECO. Each level's membership counts in the stamp of its stage.

# Arguments: level, then what its synthesis needs built first.
define level_rules

$(call stamps,$(1))/synth.sha: FORCE $(2)
	@$(STAMP) --level $(1) --stage synth --out $$@ --others DESIGN_JSON $(FLOORPLAN_VARS) $(PLACE_VARS) $(CTS_VARS) $(ROUTE_VARS) $(FINAL_VARS) --tools \
	  --values "DONT_USE_CELLS=$(DONT_USE_CELLS)" "ORFS_ARGS=$(ORFS_ARGS)"

$(call stamps,$(1))/floorplan.sha: FORCE
	@$(STAMP) --level $(1) --stage floorplan --out $$@ --vars $(FLOORPLAN_VARS) --files $(FLOORPLAN_FILES)

$(call stamps,$(1))/place.sha: FORCE
	@$(STAMP) --level $(1) --stage place --out $$@ --vars $(PLACE_VARS)

$(call stamps,$(1))/cts.sha: FORCE
	@$(STAMP) --level $(1) --stage cts --out $$@ --vars $(CTS_VARS) --files $(CTS_FILES) \
	  $(if $(filter $(1),$(FAST_HOLD_LEVELS)),--values FAST_HOLD=1)

$(call stamps,$(1))/route.sha: FORCE
	@$(STAMP) --level $(1) --stage route --out $$@ --vars $(ROUTE_VARS)

$(call stamps,$(1))/final.sha: FORCE
	@$(STAMP) --level $(1) --stage final --out $$@ --vars $(FINAL_VARS) \
	  $(if $(filter $(1),$(ECO_LEVELS)),--values ECO=1) $(if $(filter $(1),$(ECO_ROUTE_LEVELS)),--values ECO_ROUTE=1) $(if $(filter $(1),$(ECO_HOLD_LEVELS)),--values ECO_HOLD=1) $(if $(filter $(1),$(ECO_HOLD_TWICE_LEVELS)),--values ECO_HOLD_TWICE=1) \
	  $(if $(filter $(1),$(ECO_TOP_LEVELS)),--values ECO_TOP=1) \
	  --files $(PROJECT_DIR)/flow/lib/leaf_part.tcl $(if $(filter $(1),$(ECO_TOP_LEVELS)),$(PROJECT_DIR)/flow/lib/spef_drop.py $(PROJECT_DIR)/flow/lib/layout_print.tcl)

$(call stamps,$(1))/views.sha: FORCE
	@$(STAMP) --level $(1) --stage views --out $$@ --files $(VIEWS_FILES)

$(call stamps,$(1))/judge.sha: FORCE
	@$(STAMP) --level $(1) --stage judge --out $$@ --files $(JUDGE_FILES)

$(call stamps,$(1))/picture.sha: FORCE
	@$(STAMP) --level $(1) --stage picture --out $$@ --files $(PICTURE_FILES)

# ORFS's do- targets run one stage without its own date checks.
$(call results,$(1))/1_synth.odb: $(call stamps,$(1))/synth.sha
	rm -f $(call results,$(1))/[1-6]_*
	$(call orfs,$(1),do-yosys-canonicalize do-yosys do-1_synth)

$(call results,$(1))/2_floorplan.odb: $(call stamps,$(1))/floorplan.sha $(call results,$(1))/1_synth.odb
	rm -f $(call results,$(1))/[2-6]_*
	$(call orfs,$(1),do-floorplan)

$(call results,$(1))/3_6_place_repair_timing.odb: $(call stamps,$(1))/place.sha $(call results,$(1))/2_floorplan.odb
	rm -f $(call results,$(1))/[3-6]_*
	$(call orfs,$(1),do-place do-3_6_place_repair_timing)

# The clock tree step starts from the repaired placement, which ORFS leaves
# beside its own 3_place.odb.
$(call results,$(1))/4_cts.odb: $(call stamps,$(1))/cts.sha $(call results,$(1))/3_6_place_repair_timing.odb
	rm -f $(call results,$(1))/[4-6]_*
	cp $(call results,$(1))/3_6_place_repair_timing.odb $(call results,$(1))/3_place.odb
	$(call orfs,$(1),do-cts)
	$(if $(filter $(1),$(FAST_HOLD_LEVELS)),ODB_IN=$(PROJECT_DIR)/$(call results,$(1))/4_cts.odb \
	  ODB_OUT=$(PROJECT_DIR)/$(call results,$(1))/4_cts.odb \
	  $(call orfs,$(1),run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/hold_fast.tcl CORNERS=fast RUN_LOG_NAME_STEM=4_2_hold_fast))

$(call results,$(1))/5_route.odb: $(call stamps,$(1))/route.sha $(call results,$(1))/4_cts.odb
	rm -f $(call results,$(1))/[5-6]_*
	$(call orfs,$(1),do-route)

$(call results,$(1))/6_final.gds: $(call stamps,$(1))/final.sha $(call results,$(1))/5_route.odb
	rm -f $(call results,$(1))/6_*
	$(call orfs,$(1),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc)
	$(if $(filter $(1),$(ECO_LEVELS)),ODB_IN=$(PROJECT_DIR)/$(call results,$(1))/6_1_fill.odb \
	  ODB_OUT=$(PROJECT_DIR)/$(call results,$(1))/6_1_fill.odb \
	  $(call orfs,$(1),run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt))
	$(if $(filter $(1),$(ECO_ROUTE_LEVELS)),ODB_IN=$(PROJECT_DIR)/$(call results,$(1))/6_1_fill.odb \
	  ODB_OUT=$(PROJECT_DIR)/$(call results,$(1))/6_1_fill.odb \
	  $(call orfs,$(1),run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route))
	$(if $(filter $(1),$(ECO_ROUTE_LEVELS)),EVPN_ECO_SLEW=1 ODB_IN=$(PROJECT_DIR)/$(call results,$(1))/6_1_fill.odb \
	  ODB_OUT=$(PROJECT_DIR)/$(call results,$(1))/6_1_fill.odb \
	  $(call orfs,$(1),run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_slew))
	$(if $(filter $(1),$(ECO_HOLD_LEVELS)),EVPN_ECO_HOLD_STEP=find ODB_IN=$(PROJECT_DIR)/$(call results,$(1))/6_1_fill.odb \
	  ODB_OUT=$(PROJECT_DIR)/$(call results,$(1))/6_1_fill.odb \
	  $(call orfs,$(1),run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold_find))
	$(if $(filter $(1),$(ECO_HOLD_LEVELS)),EVPN_ECO_HOLD_STEP=edit ODB_IN=$(PROJECT_DIR)/$(call results,$(1))/6_1_fill.odb \
	  ODB_OUT=$(PROJECT_DIR)/$(call results,$(1))/6_1_fill.odb \
	  $(call orfs,$(1),run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold_edit))
	$(if $(filter $(1),$(ECO_HOLD_TWICE_LEVELS)),EVPN_ECO_HOLD_STEP=find ODB_IN=$(PROJECT_DIR)/$(call results,$(1))/6_1_fill.odb \
	  ODB_OUT=$(PROJECT_DIR)/$(call results,$(1))/6_1_fill.odb \
	  $(call orfs,$(1),run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold_find2))
	$(if $(filter $(1),$(ECO_HOLD_TWICE_LEVELS)),EVPN_ECO_HOLD_STEP=edit \
	  EVPN_ECO_HOLD_LOG=$(PROJECT_DIR)/$(BUILD_DIR)/$(1)/logs/asap7/$(1)/base/6_0_eco_hold_edit2.log \
	  ODB_IN=$(PROJECT_DIR)/$(call results,$(1))/6_1_fill.odb ODB_OUT=$(PROJECT_DIR)/$(call results,$(1))/6_1_fill.odb \
	  $(call orfs,$(1),run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/eco_hold.tcl EVPN_ECO_HOLD_SETUP_REPAIR= RUN_LOG_NAME_STEM=6_0_eco_hold_edit2))
	$(if $(filter $(1),$(ECO_TOP_LEVELS)),$(call orfs,$(1),do-6_report))
	$(if $(filter $(1),$(ECO_TOP_LEVELS)),ODB_IN=$(PROJECT_DIR)/$(call results,$(1))/6_1_fill.odb \
	  SPEF_IN=$(PROJECT_DIR)/$(call results,$(1))/6_final.spef ODB_OUT=$(PROJECT_DIR)/$(call results,$(1))/6_0_eco_clock.odb \
	  $(call orfs,$(1),run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/eco_clock.tcl RUN_LOG_NAME_STEM=6_0_eco_clock))
	$(if $(filter $(1),$(ECO_TOP_LEVELS)),rm -f $(PROJECT_DIR)/$(call results,$(1))/6_0_eco_hold.counts $(PROJECT_DIR)/$(call results,$(1))/6_0_eco_hold.slacks)
	$(if $(filter $(1),$(ECO_TOP_LEVELS)),EVPN_ECO_HOLD_STEP=slack EVPN_ECO_HOLD_ONE_CORNER=1 \
	  EVPN_ECO_HOLD_SLACKS=$(PROJECT_DIR)/$(call results,$(1))/6_0_eco_hold.slacks \
	  $(call eco_top_hold,$(1)) $(call orfs,$(1),run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/eco_hold.tcl CORNERS=slow RUN_LOG_NAME_STEM=6_0_eco_hold_slack))
	$(if $(filter $(1),$(ECO_TOP_LEVELS)),EVPN_ECO_HOLD_STEP=count EVPN_ECO_HOLD_ONE_CORNER=1 \
	  EVPN_ECO_HOLD_SLACKS=$(PROJECT_DIR)/$(call results,$(1))/6_0_eco_hold.slacks \
	  $(call eco_top_hold,$(1)) $(call orfs,$(1),run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/eco_hold.tcl CORNERS=fast RUN_LOG_NAME_STEM=6_0_eco_hold_count_fast))
	$(if $(filter $(1),$(ECO_TOP_LEVELS)),EVPN_ECO_HOLD_STEP=count EVPN_ECO_HOLD_ONE_CORNER=1 \
	  $(call eco_top_hold,$(1)) $(call orfs,$(1),run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/eco_hold.tcl CORNERS=slow RUN_LOG_NAME_STEM=6_0_eco_hold_count_slow))
	$(if $(filter $(1),$(ECO_TOP_LEVELS)),EVPN_ECO_HOLD_STEP=edit $(call eco_top_hold,$(1)) \
	  $(call orfs,$(1),run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold_edit))
	$(if $(filter $(1),$(ECO_TOP_LEVELS)),ODB_IN=$(PROJECT_DIR)/$(call results,$(1))/6_1_fill.odb \
	  ODB_OUT=$(PROJECT_DIR)/$(call results,$(1))/6_1_fill.odb \
	  $(call orfs,$(1),run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt))
	$(call orfs,$(1),do-6_report elapsed)
	$(call orfs,$(1),do-gds)

$(BUILD_DIR)/$(1)/cts.odb: $(call results,$(1))/4_cts.odb
	cp $$< $$@

$(BUILD_DIR)/$(1)/final.odb: $(call results,$(1))/6_final.gds
	cp $(call results,$(1))/6_final.odb $$@
	cp $(call results,$(1))/6_final.spef $(BUILD_DIR)/$(1)/final.spef
	cp $(call results,$(1))/6_final.v $(BUILD_DIR)/$(1)/final.v

$(BUILD_DIR)/$(1)/final.gds: $(call results,$(1))/6_final.gds
	cp $$< $$@

$(BUILD_DIR)/$(1)/synth.v: $(call results,$(1))/1_synth.odb
	cp $(call results,$(1))/1_2_yosys.v $$@

$(BUILD_DIR)/$(1)/floorplan.odb: $(call results,$(1))/2_floorplan.odb
	cp $$< $$@

$(BUILD_DIR)/$(1)/placed.odb: $(call results,$(1))/3_6_place_repair_timing.odb
	cp $$< $$@

$(BUILD_DIR)/$(1)/reports/judge.txt: $(call stamps,$(1))/judge.sha $(BUILD_DIR)/$(1)/placed.odb
	mkdir -p $$(dir $$@)
	LEVEL=$(1) ODB=$(PROJECT_DIR)/$(BUILD_DIR)/$(1)/placed.odb SDC=$(PROJECT_DIR)/constraints/$(1).sdc \
	  $(call orfs,$(1),run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/judge.tcl) 2>&1 | grep -v STA-1111 > $$@
	grep -q '^judge:' $$@

$(BUILD_DIR)/$(1)/views/$(1).lef: $(call stamps,$(1))/views.sha $(BUILD_DIR)/$(1)/final.odb
	for corner in slow fast typical; do \
	  EVPN_VIEWS=1 ODB=$(PROJECT_DIR)/$(BUILD_DIR)/$(1)/final.odb SDC=$(PROJECT_DIR)/constraints/$(1).sdc \
	    SPEF=$(PROJECT_DIR)/$(BUILD_DIR)/$(1)/final.spef \
	    VIEWS_DIR=$(PROJECT_DIR)/$(BUILD_DIR)/$(1)/views \
	    $(call orfs,$(1),run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/views.tcl CORNERS=$$$$corner RUN_LOG_NAME_STEM=views_$$$$corner) \
	    > $(BUILD_DIR)/$(1)/views_$$$$corner.log 2>&1 || exit 1; \
	done
	test -s $(BUILD_DIR)/$(1)/views/$(1)_slow.lib -a -s $(BUILD_DIR)/$(1)/views/$(1)_fast.lib \
	  -a -s $(BUILD_DIR)/$(1)/views/$(1)_typical.lib -a -s $$@

$(PROJECT_DIR)/runs/img/$(1)_placed.png: $(call stamps,$(1))/picture.sha $(BUILD_DIR)/$(1)/placed.odb
	mkdir -p $$(dir $$@)
	ODB=$(PROJECT_DIR)/$(BUILD_DIR)/$(1)/placed.odb IMAGE=$$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads 4 -exit $(PROJECT_DIR)/flow/lib/picture.tcl > $(BUILD_DIR)/$(1)/picture.log 2>&1
	test -s $$@

# Views from the clock tree database, with placement parasitics, let the top
# start while a partition is routed. They are written where the final views
# go, and the final ones replace them.
.PHONY: views-cts-$(1)
views-cts-$(1): $(BUILD_DIR)/$(1)/cts.odb
	for corner in slow fast typical; do \
	  EVPN_VIEWS=1 TREE_BUILT=1 ODB=$(PROJECT_DIR)/$(BUILD_DIR)/$(1)/cts.odb SDC=$(PROJECT_DIR)/constraints/$(1).sdc \
	    VIEWS_DIR=$(PROJECT_DIR)/$(BUILD_DIR)/$(1)/views \
	    $(call orfs,$(1),run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/views.tcl CORNERS=$$$$corner RUN_LOG_NAME_STEM=views_cts_$$$$corner) \
	    > $(BUILD_DIR)/$(1)/views_cts_$$$$corner.log 2>&1 || exit 1; \
	done

$(BUILD_DIR)/$(1)/reports/judge_final.txt: $(call stamps,$(1))/judge.sha $(BUILD_DIR)/$(1)/final.odb
	mkdir -p $$(dir $$@)
	LEVEL=$(1) ODB=$(PROJECT_DIR)/$(BUILD_DIR)/$(1)/final.odb SDC=$(PROJECT_DIR)/constraints/$(1).sdc \
	  SPEF=$(PROJECT_DIR)/$(BUILD_DIR)/$(1)/final.spef \
	  $(call orfs,$(1),run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/judge.tcl RUN_LOG_NAME_STEM=judge_final) 2>&1 | grep -v STA-1111 > $$@
	grep -q '^judge:' $$@

$(PROJECT_DIR)/runs/img/$(1)_routed.png: $(call stamps,$(1))/picture.sha $(BUILD_DIR)/$(1)/final.odb
	mkdir -p $$(dir $$@)
	ODB=$(PROJECT_DIR)/$(BUILD_DIR)/$(1)/final.odb IMAGE=$$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads 4 -exit $(PROJECT_DIR)/flow/lib/picture.tcl > $(BUILD_DIR)/$(1)/picture_routed.log 2>&1
	test -s $$@

.PHONY: synth-$(1) floorplan-$(1) place-$(1) judge-$(1) views-$(1) floorplan-check-$(1) clean-$(1)
.PHONY: cts-$(1) route-$(1) final-$(1)
cts-$(1): $(BUILD_DIR)/$(1)/cts.odb
route-$(1): $(call results,$(1))/5_route.odb
final-$(1): $(BUILD_DIR)/$(1)/final.odb $(BUILD_DIR)/$(1)/final.gds $(BUILD_DIR)/$(1)/reports/judge_final.txt
synth-$(1): $(BUILD_DIR)/$(1)/synth.v
floorplan-$(1): $(BUILD_DIR)/$(1)/floorplan.odb
place-$(1): $(BUILD_DIR)/$(1)/placed.odb $(BUILD_DIR)/$(1)/reports/judge.txt
judge-$(1): $(BUILD_DIR)/$(1)/reports/judge.txt
views-$(1): $(BUILD_DIR)/$(1)/views/$(1).lef

floorplan-check-$(1): $(BUILD_DIR)/$(1)/floorplan.odb
	python3 $(PROJECT_DIR)/scripts/floorplan_check.py $(1) $$<

clean-$(1):
	rm -rf $(BUILD_DIR)/$(1)

endef

$(eval $(call level_rules,mac_bank))
$(eval $(call level_rules,resolve))
$(eval $(call level_rules,evpn_top,$(foreach level,mac_bank resolve,$(BUILD_DIR)/$(level)/views/$(level).lef $(BUILD_DIR)/$(level)/final.gds)))

.PHONY: pictures
pictures: $(foreach level,mac_bank resolve evpn_top,$(PROJECT_DIR)/runs/img/$(level)_placed.png)

# ============================================================================
# CI
# ============================================================================

# mac_bank from scratch through global placement, in a variant of its own
# so that the full flow's results stay, then its floorplan targets,
# constraints, macros and supplies. Global placement runs without the timing
# and routability passes to stay within CI's time; neither changes what is
# checked. A name that matches nothing shows as a timer warning that a port,
# pin, instance, net, clock or library is not found while the SDC is read.
CI_SDC     := $(PROJECT_DIR)/constraints/mac_bank.sdc
CI_RESULTS := $(BUILD_DIR)/mac_bank/results/asap7/mac_bank/ci
CI_LOG     := $(BUILD_DIR)/mac_bank/ci_check.log
CI_ARGS    := FLOW_VARIANT=ci GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 SDC_FILE=$(CI_SDC)

.PHONY: ci-place
ci-place:
	rm -rf $(CI_RESULTS) $(foreach kind,logs objects reports,$(BUILD_DIR)/mac_bank/$(kind)/asap7/mac_bank/ci)
	$(call orfs,mac_bank,$(CI_ARGS) 3_3_place_gp)
	python3 $(PROJECT_DIR)/scripts/floorplan_check.py mac_bank $(CI_RESULTS)/2_floorplan.odb
	ODB=$(PROJECT_DIR)/$(CI_RESULTS)/3_3_place_gp.odb SDC=$(CI_SDC) PROJECT_PENDING=$(PROJECT_DIR)/signoff/pending \
	  $(call orfs,mac_bank,$(CI_ARGS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/ci_check.tcl RUN_LOG_NAME_STEM=ci_check) \
	  > $(CI_LOG) 2>&1
	! grep -E '^\[(WARNING|ERROR) STA-[0-9]+\] (port|pin|instance|net|clock|library|lib cell) .* not found' $(CI_LOG)
	grep -E '^ci: ' $(CI_LOG)
	grep -q '^ci: 0 problems' $(CI_LOG)

-include $(PROJECT_DIR)/flow/ci_top.mk
