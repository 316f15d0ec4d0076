# ----------------------------------------------------------------------------
# Makefile  Cotopaxi-EVPN build, test and sign-off entry points
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
BUILD       := build
THREADS     ?= 4
LEVELS      := mac_bank resolve evpn_top

.PHONY: all test ci lint sim model pytest vectors signoff signoff-% early-% clean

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

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Itests/models \
	  $(shell python3 scripts/design_files.py rtl) \
	  $$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  tests/models/fakeram_256x128.sv tests/models/fakeram_256x64.sv --top-module evpn_top

# Protocol models, outside CI
model:
	bash model/run_models.sh

# ============================================================================
# Sign-off
# ============================================================================

signoff-%:
	signoff run signoff/$*.toml -j $(THREADS)

early-%:
	signoff run signoff/$*.toml --early $(shell python3 scripts/design_files.py early $*) \
	  --out $(BUILD)/signoff/$*.early

signoff: $(addprefix signoff-,$(LEVELS))

clean:
	rm -rf $(BUILD)/*

-include flow/flow.mk
