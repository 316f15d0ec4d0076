# ----------------------------------------------------------------------------
# checks.mk  Design checks that the sign-off command leaves out
# ----------------------------------------------------------------------------

CHECKS_BUILD   := build/checks
CHECKS_LEVELS  := mac_bank resolve evpn_top
CHECKS_SIGNOFF ?= build/signoff

# The level's flow results, for databases not yet copied to build/LEVEL
checks_results = build/$(1)/results/asap7/$(1)/base

.PHONY: checks check-slvt check-utilization check-floorplan check-channels check-ir checks-selftest

# ============================================================================
# Checks on databases
# ============================================================================

# The routed database is judged once it exists, before that the newest of the
# clock-tree and placed ones.
check-slvt:
	@mkdir -p $(CHECKS_BUILD)
	@set -o pipefail; { status=0; \
	for level in $(CHECKS_LEVELS); do \
	  python3 scripts/checks/slvt_share.py $$level build/$$level/final.odb build/$$level/cts.odb \
	    build/$$level/placed.odb || status=1; \
	done; exit $$status; } 2>&1 | tee $(CHECKS_BUILD)/slvt.log

check-utilization:
	@mkdir -p $(CHECKS_BUILD)
	@set -o pipefail; { status=0; \
	for level in $(CHECKS_LEVELS); do \
	  python3 scripts/checks/utilization.py $$level build/$$level/floorplan.odb \
	    $(call checks_results,$$level)/2_floorplan.odb || status=1; \
	done; exit $$status; } 2>&1 | tee $(CHECKS_BUILD)/utilization.log

# The floorplan that each level's flow built its layout from. A level whose
# flow has none fails, rather than be judged on an older copy.
check-floorplan:
	@mkdir -p $(CHECKS_BUILD)
	@set -o pipefail; { status=0; \
	for level in $(CHECKS_LEVELS); do \
	  python3 scripts/floorplan_check.py $$level $(call checks_results,$$level)/2_floorplan.odb || status=1; \
	done; exit $$status; } 2>&1 | tee $(CHECKS_BUILD)/floorplan.log

check-channels:
	@mkdir -p $(CHECKS_BUILD)
	@set -o pipefail; \
	python3 scripts/checks/channels.py evpn_top build/evpn_top/floorplan.odb \
	  $(call checks_results,evpn_top)/2_floorplan.odb build/evpn_top/placed.odb 2>&1 | tee $(CHECKS_BUILD)/channels.log

# ============================================================================
# Checks on sign-off results
# ============================================================================

check-ir:
	@mkdir -p $(CHECKS_BUILD)
	@set -o pipefail; \
	python3 scripts/checks/ir_sum.py evpn_top=$(CHECKS_SIGNOFF)/evpn_top mac_bank=$(CHECKS_SIGNOFF)/mac_bank \
	  resolve=$(CHECKS_SIGNOFF)/resolve 2>&1 | tee $(CHECKS_BUILD)/ir.log

# ============================================================================
# All checks, and their self-test
# ============================================================================

# Every check runs even when an earlier one fails.
checks:
	@status=0; \
	for target in check-slvt check-utilization check-floorplan check-channels check-ir; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; exit $$status

checks-selftest:
	@mkdir -p $(CHECKS_BUILD)
	@set -o pipefail; python3 scripts/checks/selftest.py --out $(CHECKS_BUILD)/selftest 2>&1 | tee $(CHECKS_BUILD)/selftest.log
