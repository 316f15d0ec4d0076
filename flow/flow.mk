# ----------------------------------------------------------------------------
# flow.mk  Physical-design targets for every level
# ----------------------------------------------------------------------------

FLOW_HOME   ?= /opt/orfs/flow
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR   := build

# The platform's list is replaced on the command line, because the platform
# sets it with '='. DFFHQx4 has no scan twin, so Yosys must map to DFFHQN.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# One ORFS run: level, then targets.
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
         WORK_HOME=$(PROJECT_DIR)/$(BUILD_DIR)/$(1) \
         NUM_CORES=4 DONT_USE_CELLS='$(DONT_USE_CELLS)' $(ORFS_ARGS) $(2)

results = $(BUILD_DIR)/$(1)/results/asap7/$(1)/base
FLOOR_LIB_TCL := $(addprefix $(PROJECT_DIR)/flow/lib/,floorplan.tcl macros_fixed.tcl scan.tcl setup.tcl connect.tcl)

# ============================================================================
# Stages of one level
# ============================================================================

# Each stage's result depends on the scripts that ORFS does not track, and is
# removed with everything after it when one of them changes, so that ORFS
# restarts from that stage. Arguments: level, its RTL files, other inputs.
define level_rules

$(call results,$(1))/1_synth.odb: $(PROJECT_DIR)/flow/lib/synth.tcl $(PROJECT_DIR)/flow/lib/synth.mk \
    $(PROJECT_DIR)/constraints/$(1).sdc $(wildcard $(addprefix $(PROJECT_DIR)/rtl/,$(2) $(SHARED_RTL))) $(3)
	rm -f $(call results,$(1))/[1-6]_*
	$(call orfs,$(1),synth)

$(call results,$(1))/2_floorplan.odb: $(call results,$(1))/1_synth.odb $(FLOOR_LIB_TCL) \
    $(wildcard $(PROJECT_DIR)/flow/$(1)/*.tcl) $(PROJECT_DIR)/flow/$(1)/config.mk $(PROJECT_DIR)/flow/lib/common.mk
	rm -f $(call results,$(1))/[2-6]_*
	$(call orfs,$(1),floorplan)

$(call results,$(1))/3_6_place_repair_timing.odb: $(call results,$(1))/2_floorplan.odb
	rm -f $(call results,$(1))/[3-6]_*
	$(call orfs,$(1),place place_repair_timing)

$(BUILD_DIR)/$(1)/synth.v: $(call results,$(1))/1_synth.odb
	cp $(call results,$(1))/1_2_yosys.v $$@

$(BUILD_DIR)/$(1)/floorplan.odb: $(call results,$(1))/2_floorplan.odb
	cp $$< $$@

$(BUILD_DIR)/$(1)/placed.odb: $(call results,$(1))/3_6_place_repair_timing.odb
	cp $$< $$@

$(BUILD_DIR)/$(1)/reports/judge.txt: $(BUILD_DIR)/$(1)/placed.odb $(PROJECT_DIR)/flow/lib/judge.tcl
	mkdir -p $$(dir $$@)
	LEVEL=$(1) ODB=$$(abspath $$<) SDC=$(PROJECT_DIR)/constraints/$(1).sdc \
	  $(call orfs,$(1),run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/judge.tcl) 2>&1 | grep -v STA-1111 > $$@
	grep -q '^judge:' $$@

$(BUILD_DIR)/$(1)/views/$(1).lef: $(BUILD_DIR)/$(1)/placed.odb $(PROJECT_DIR)/flow/lib/views.tcl \
    $(PROJECT_DIR)/constraints/$(1).sdc
	for corner in slow fast typical; do \
	  EVPN_VIEWS=1 ODB=$$(abspath $$<) SDC=$(PROJECT_DIR)/constraints/$(1).sdc VIEWS_DIR=$(PROJECT_DIR)/$(BUILD_DIR)/$(1)/views \
	    $(call orfs,$(1),run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/views.tcl CORNERS=$$$$corner RUN_LOG_NAME_STEM=views_$$$$corner) \
	    > $(BUILD_DIR)/$(1)/views_$$$$corner.log 2>&1 || exit 1; \
	done
	test -s $(BUILD_DIR)/$(1)/views/$(1)_slow.lib -a -s $(BUILD_DIR)/$(1)/views/$(1)_fast.lib \
	  -a -s $(BUILD_DIR)/$(1)/views/$(1)_typical.lib -a -s $$@

.PHONY: synth-$(1) floorplan-$(1) place-$(1) judge-$(1) views-$(1) floorplan-check-$(1) clean-$(1)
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

SHARED_RTL := evpn_pkg.sv clock_gate.sv reset_sync.sv sram_256x128.sv sram_256x64.sv

$(eval $(call level_rules,mac_bank,mac_bank*.sv))
$(eval $(call level_rules,resolve,resolve*.sv))
$(eval $(call level_rules,evpn_top,evpn_top.sv top_*.sv,$(BUILD_DIR)/mac_bank/views/mac_bank.lef $(BUILD_DIR)/resolve/views/resolve.lef))

# ============================================================================
# CI
# ============================================================================

# mac_bank from scratch through global placement, in a variant of its own
# so that the full flow's results stay, then its floorplan targets,
# constraints, macros and supplies. Global placement runs without the timing
# and routability passes to stay within CI's time; neither changes what is
# checked. A name that matches nothing shows as a timer warning that a port,
# pin, instance, net, clock or library is not found while the SDC is read.
CI_RESULTS := $(BUILD_DIR)/mac_bank/results/asap7/mac_bank/ci
CI_LOG     := $(BUILD_DIR)/mac_bank/ci_check.log
CI_ARGS    := FLOW_VARIANT=ci GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

.PHONY: ci-place
ci-place:
	rm -rf $(CI_RESULTS) $(BUILD_DIR)/mac_bank/logs/asap7/mac_bank/ci
	$(call orfs,mac_bank,$(CI_ARGS) 3_3_place_gp)
	python3 $(PROJECT_DIR)/scripts/floorplan_check.py mac_bank $(CI_RESULTS)/2_floorplan.odb
	ODB=$(PROJECT_DIR)/$(CI_RESULTS)/3_3_place_gp.odb SDC=$(PROJECT_DIR)/constraints/mac_bank.sdc \
	  $(call orfs,mac_bank,$(CI_ARGS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/ci_check.tcl RUN_LOG_NAME_STEM=ci_check) \
	  > $(CI_LOG) 2>&1
	! grep -E '^\[(WARNING|ERROR) STA-[0-9]+\] (port|pin|instance|net|clock|library|lib cell) .* not found' $(CI_LOG)
	grep -E '^ci: ' $(CI_LOG)
	grep -q '^ci: 0 problems' $(CI_LOG)
