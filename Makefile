SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

BUILD ?= build
JOBS ?= 8
export TMPDIR ?= /tmp

SIGNOFF_CONFIG := signoff/flrx.toml
KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

.PHONY: help model lint bench mutants ci signoff handoff sram-lefs clean

help:
	@echo "make model     regenerate the test cases from the reference model"
	@echo "make lint      lint the RTL"
	@echo "make bench     sign-off checks lock, design and bench on the RTL"
	@echo "make ci        what CI runs: bench, coverage, mutants, flow to placement, equivalence, early sign-off, floorplan check, and the bench of the metal-only change"
	@echo "make place     synthesis, floorplan, scan and placement"
	@echo "make signoff   rebuild release 1.2 and its metal-only change, and run the whole sign-off and the project's own scripts on both"
	@echo "make handoff   GDS, LEF, Liberty, netlist, SPEF and SDC views, and their check"

include tools/tools.mk
include flow/flow.mk
-include flow/backend.mk
-include tools/equiv.mk
-include scripts/checks.mk
-include scripts/mutant_proofs.mk
-include eco/eco.mk
-include eco/release.mk
-include eco/bench.mk

# reference model and cases
model:
	python3 model/gen_cases.py

# quick checks
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module flrx -DFUNCTIONAL -DUNIT_DELAY=#0 \
	    $(RTL_FILES) tb/models/*.sv $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
	    2>&1 | grep -v "sky130_fd_sc_hd.v\|primitives.v" | grep "^%" || true

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

# continuous integration
ci:
	scripts/ci.sh \
	    "function=signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function" \
	    "flow=$(MAKE) flow-ci" \
	    "equivalence=$(MAKE) equiv" \
	    "equivalence-bad=$(MAKE) equiv-bad" \
	    "early=$(MAKE) sram-lefs && signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --early $(FLOW_BUILD)/8_place.def --out $(BUILD)/signoff/ci-early" \
	    "handoff-check-bad=$(MAKE) handoff-check-bad" \
	    "clocking-units=$(MAKE) -C tests/units/clocking" \
	    "mutant-21=$(MAKE) -C tests/units/clocking mutant-21" \
	    "mutant-25=$(MAKE) -C tests/units/clocking mutant-25" \
	    "mutant-proofs-bad=$(MAKE) mutant-proofs-bad" \
	    "four-state=$(MAKE) bench-four-state bench-four-state-bad" \
	    "eco-function=$(MAKE) eco1-bench" \
	    "eco-rec-lost-bad=$(MAKE) eco1-rec-lost-bad"

# full rebuild and sign-off of release 1.2 and of its metal-only change
# A failing item is reported, and the own checks still run. The checks of one
# layout run beside the sign-off of the other, one sign-off at a time.
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: eco gds views layout-picture eco1-layout eco1-handoff
	verdict=0; \
	    signoff run $(SIGNOFF_CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/flrx 2>&1 | tee $(BUILD)/signoff.log || verdict=1; \
	    { status=0; $(MAKE) checks || status=1; $(MAKE) handoff-check || status=1; $(MAKE) equiv-final || status=1; \
	      exit $$status; } > $(BUILD)/checks.log 2>&1 & checks=$$!; \
	    $(MAKE) eco1-signoff || verdict=1; \
	    wait $$checks || { verdict=1; echo "checks of release 1.2 failed"; }; \
	    tail -40 $(BUILD)/checks.log; \
	    $(MAKE) eco1-checks || verdict=1; \
	    $(MAKE) eco1-handoff-check || verdict=1; \
	    $(MAKE) eco1-equiv-final || verdict=1; \
	    exit $$verdict

handoff: gds views
	$(MAKE) handoff-check

# the SRAM LEFs with antenna gate areas that sign-off reads
sram-lefs: $(SRAM_ANTENNA_LEFS)

clean:
	rm -rf $(BUILD)/flrx $(BUILD)/signoff $(BUILD)/ci
