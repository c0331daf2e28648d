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
	@echo "make ci        what CI runs: bench, coverage, mutants, flow to placement, equivalence, early sign-off, floorplan check and the bad inputs of the own checks"
	@echo "make place     synthesis, floorplan, scan and placement"
	@echo "make signoff   rebuild the layout, and run the whole sign-off and the project's own scripts"
	@echo "make handoff   GDS, LEF, Liberty, netlist, SPEF and SDC views, and their check"

include tools/tools.mk
include flow/flow.mk
-include flow/backend.mk
-include tools/equiv.mk
-include scripts/checks.mk
-include scripts/mutant_proofs.mk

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
	    "equivalence-synth=$(MAKE) equiv-synth" \
	    "equivalence-synth-bad=$(MAKE) equiv-synth-bad" \
	    "area=$(MAKE) area" \
	    "area-bad=$(MAKE) area-bad" \
	    "early=$(MAKE) sram-lefs && signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --early $(FLOW_BUILD)/8_place.def --out $(BUILD)/signoff/ci-early" \
	    "handoff-check-bad=$(MAKE) handoff-check-bad" \
	    "clocking-units=$(MAKE) -C tests/units/clocking" \
	    "mutant-21=$(MAKE) -C tests/units/clocking mutant-21" \
	    "mutant-25=$(MAKE) -C tests/units/clocking mutant-25" \
	    "psync-unit=$(MAKE) -C tests/units/psync" \
	    "mutant-2=$(MAKE) -C tests/units/psync mutant-2" \
	    "tracker-vector-unit=$(MAKE) -C tests/units/tracker_vector" \
	    "mutant-18=$(MAKE) -C tests/units/tracker_vector mutant-18" \
	    "mutant-13=$(MAKE) -C tests/units/clocking mutant-13" \
	    "taken-held-coverage=$(MAKE) -C tests/units/clocking taken-held-coverage" \
	    "norm-energy-proof=$(MAKE) -C tests/units/eqdemap" \
	    "mutant-proofs-bad=$(MAKE) mutant-proofs-bad" \
	    "four-state=$(MAKE) bench-four-state bench-four-state-bad" \
	    "rec-lost-bad=$(MAKE) rec-lost-bad" \
	    "stream-fifo-bad=$(MAKE) -C tests/units/clocking stream-fifo-bad" \
	    "spare-summary-bad=$(MAKE) spare-summary-bad" \
	    "power-breakdown-bad=$(MAKE) power-breakdown-bad"

# full rebuild and sign-off
# A failing item is reported, and the own checks still run beside the
# sign-off. SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
# The hand-off netlist is proved equal to the RTL in two links: equiv-synth
# proves the synthesized netlist equal to the RTL, and the sign-off's equiv
# check proves the hand-off netlist equal to the synthesized one.
SIGNOFF_FLAGS ?=
signoff: eco gds views layout-picture
	verdict=0; \
	    { status=0; $(MAKE) checks || status=1; $(MAKE) handoff-check || status=1; $(MAKE) equiv-synth || status=1; \
	      exit $$status; } > $(BUILD)/checks.log 2>&1 & checks=$$!; \
	    signoff run $(SIGNOFF_CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/flrx 2>&1 | tee $(BUILD)/signoff.log || verdict=1; \
	    wait $$checks || { verdict=1; echo "own checks failed"; }; \
	    tail -40 $(BUILD)/checks.log; \
	    exit $$verdict

handoff: gds views
	$(MAKE) handoff-check

# the SRAM LEFs with antenna gate areas that sign-off reads
sram-lefs: $(SRAM_ANTENNA_LEFS)

clean:
	rm -rf $(BUILD)/flrx $(BUILD)/signoff $(BUILD)/ci
