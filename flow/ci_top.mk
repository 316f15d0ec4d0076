# ----------------------------------------------------------------------------
# ci_top.mk  Top-level synthesis and floorplan for CI
# ----------------------------------------------------------------------------

# The top is synthesized in a variant of its own from a clean folder, with
# mac_bank and resolve as black boxes, so that CI needs no partition run. It
# stays outside the stage stamps and never touches the full flow's results.
CI_TOP_VARIANT := ci
CI_TOP_FOLDERS := $(foreach kind,results logs objects reports,$(BUILD_DIR)/evpn_top/$(kind)/asap7/evpn_top/$(CI_TOP_VARIANT))
CI_TOP_PORTS   := $(BUILD_DIR)/evpn_top/objects/asap7/evpn_top/$(CI_TOP_VARIANT)/partition_ports.sv
CI_TOP_NETLIST := $(BUILD_DIR)/evpn_top/results/asap7/evpn_top/$(CI_TOP_VARIANT)/1_2_yosys.v

# One ORFS run of the top's CI variant: targets. Its steps run one at a
# time, as in flow.mk.
ci_top_orfs = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
                DESIGN_CONFIG=$(PROJECT_DIR)/flow/evpn_top/ci.mk \
                WORK_HOME=$(PROJECT_DIR)/$(BUILD_DIR)/evpn_top \
                FLOW_VARIANT=$(CI_TOP_VARIANT) NUM_CORES=4 DONT_USE_CELLS='$(DONT_USE_CELLS)' $(ORFS_ARGS) $(1)

# The partitions' port lists, each module header up to its closing ");",
# become empty modules that slang takes as black boxes. Each is given the
# gate cost of a hard macro, some 100,000 NAND2 equivalents as its liberty
# area gives, because hierarchical synthesis stops on a black box without a
# cost and the top's own cost decides whether it keeps its hierarchy.
.PHONY: ci-synth-evpn_top
ci-synth-evpn_top:
	rm -rf $(CI_TOP_FOLDERS)
	mkdir -p $(dir $(CI_TOP_PORTS))
	awk '/^module /{on=1; print "(* gate_cost_equivalent = 100000 *)"} on{print} on&&/^\);/{print "endmodule"; on=0}' \
	  $(PROJECT_DIR)/rtl/mac_bank.sv $(PROJECT_DIR)/rtl/resolve.sv > $(CI_TOP_PORTS)
	test $$(grep -c '^endmodule' $(CI_TOP_PORTS)) -eq 2
	$(call ci_top_orfs,do-yosys-canonicalize do-yosys)
	test -s $(CI_TOP_NETLIST)

# ============================================================================
# Top floorplan
# ============================================================================

# The top's floorplan in the same variant. Each partition comes in as an
# abstract written from a floorplan that CI has: mac_bank's from ci-place,
# resolve's from ci-floorplan-resolve, a floorplan run on its synthesis in a
# variant of its own. The outlines and pins are those that each partition's
# floorplan.tcl sets. There is no timing model, so the top's floorplan times
# the partitions as black boxes.
CI_TOP_RESULTS     := $(BUILD_DIR)/evpn_top/results/asap7/evpn_top/$(CI_TOP_VARIANT)
CI_TOP_ABSTRACTS   := $(BUILD_DIR)/evpn_top/objects/asap7/evpn_top/$(CI_TOP_VARIANT)/abstracts
CI_RESOLVE_FOLDERS := $(foreach kind,results logs objects reports,$(BUILD_DIR)/resolve/$(kind)/asap7/resolve/ci)
CI_RESOLVE_RESULTS := $(BUILD_DIR)/resolve/results/asap7/resolve/ci

# After synth-resolve
.PHONY: ci-floorplan-resolve
ci-floorplan-resolve: THREADS := 4
ci-floorplan-resolve:
	test -s $(call results,resolve)/1_synth.odb
	rm -rf $(CI_RESOLVE_FOLDERS)
	mkdir -p $(CI_RESOLVE_RESULTS)
	cp $(call results,resolve)/1_synth.odb $(call results,resolve)/1_synth.sdc $(CI_RESOLVE_RESULTS)
	$(call orfs,resolve,FLOW_VARIANT=ci do-floorplan)
	test -s $(CI_RESOLVE_RESULTS)/2_floorplan.odb

# After ci-place, ci-floorplan-resolve and ci-synth-evpn_top
.PHONY: ci-floorplan-evpn_top
ci-floorplan-evpn_top:
	test -s $(CI_TOP_NETLIST) -a -s $(CI_RESULTS)/2_floorplan.odb -a -s $(CI_RESOLVE_RESULTS)/2_floorplan.odb
	rm -rf $(CI_TOP_ABSTRACTS) $(CI_TOP_RESULTS)/1_synth.* $(CI_TOP_RESULTS)/2_*
	mkdir -p $(CI_TOP_ABSTRACTS)
	for level in mac_bank resolve; do \
	  ODB=$(BUILD_DIR)/$$level/results/asap7/$$level/ci/2_floorplan.odb LEF=$(CI_TOP_ABSTRACTS)/$$level.lef \
	    openroad -no_init -no_splash -threads 4 -exit $(PROJECT_DIR)/flow/lib/ci_abstract.tcl || exit 1; \
	done
	$(call ci_top_orfs,do-1_synth do-floorplan)
	test -s $(CI_TOP_RESULTS)/2_floorplan.odb
