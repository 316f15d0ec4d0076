# ----------------------------------------------------------------------------
# Makefile  Cotopaxi-EVPN build, test and sign-off entry points
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
BUILD       := build
THREADS     ?= 4
LEVELS      := mac_bank resolve evpn_top

.PHONY: all test ci lint sim model pytest vectors bank-slots signoff signoff-% early-% own-checks clean

all: test

# ============================================================================
# Tests
# ============================================================================

test: ci

ci:
	bash scripts/ci.sh

pytest:
	python3 -m pytest -q tests

vectors:
	python3 model/make_vectors.py --out tests/cases/vectors.txt

RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-SPECIFYIGN -Wno-TIMESCALEMOD tests/lint.vlt $(RTL_FILES) \
	  $$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  tests/models/fakeram_256x128.sv tests/models/fakeram_256x64.sv --top-module evpn_top

# The bench's runs with the bank-slot checker bound into every bank
bank-slots:
	bash scripts/bank_slots.sh

# Protocol models, outside CI
model:
	bash model/run_models.sh

# ============================================================================
# Sign-off
# ============================================================================

# Each level is rebuilt to GDS first, with its synthesis netlist copied
# out for the checks that read it. A partition's run must pass before the
# top's, which reads it.
signoff-%: final-% synth-%
	signoff run signoff/$*.toml -j $(THREADS)

# Early sign-off judges what CI built: the main partition placed, the other
# levels synthesized, the top with its partitions as black boxes.
EARLY_mac_bank := $(BUILD)/mac_bank/results/asap7/mac_bank/ci/3_3_place_gp.odb
EARLY_resolve  := $(BUILD)/resolve/synth.v
EARLY_evpn_top := $(BUILD)/evpn_top/results/asap7/evpn_top/ci/1_2_yosys.v

early-%:
	test -s $(EARLY_$*)
	signoff run signoff/$*.toml -j $(THREADS) --early $(EARLY_$*) --out $(BUILD)/signoff/$*.early

signoff-evpn_top: signoff-mac_bank signoff-resolve

# The command on every level, then the project's own checks.
signoff:
	$(MAKE) -k $(addprefix signoff-,$(LEVELS)) own-checks

own-checks:
	$(MAKE) -k checks flat-timing clock-report scan-sim xcheck

clean:
	rm -rf $(BUILD)/*

-include flow/flow.mk
-include scripts/checks/checks.mk
-include scripts/timing/timing.mk
-include scripts/gatesim/gatesim.mk
-include scripts/coverage/coverage.mk
