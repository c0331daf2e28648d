SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

BUILD ?= build
JOBS ?= 8
export TMPDIR ?= /tmp

# The two speed grades share one layout: flrx_100mhz (core_clk at 10 ns), for
# which the layout is built, and flrx (83.3 MHz, 12 ns), judged on the same
# layout. SIGNOFF_CONFIG is the first for the quick checks.
SIGNOFF_CONFIGS := signoff/flrx_100mhz.toml signoff/flrx.toml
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
	for config in $(SIGNOFF_CONFIGS); do \
	    signoff run $$config -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff/bench_$$(basename $$config .toml); \
	done

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

# continuous integration
ci:
	scripts/ci.sh \
	    "function=signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function" \
	    "bench-100mhz=signoff run signoff/flrx_100mhz.toml -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff/ci-bench-100mhz" \
	    "design-grade=python3 scripts/design_grade.py --check design.json design_100mhz.json" \
	    "design-grade-bad=$(MAKE) design-grade-bad" \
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
	    "psync-rules-before=$(MAKE) -C tests/units/psync rules-before" \
	    "tracker-vector-unit=$(MAKE) -C tests/units/tracker_vector" \
	    "mutant-18=$(MAKE) -C tests/units/tracker_vector mutant-18" \
	    "mutant-13=$(MAKE) -C tests/units/clocking mutant-13" \
	    "taken-held-coverage=$(MAKE) -C tests/units/clocking taken-held-coverage" \
	    "norm-energy-proof=$(MAKE) -C tests/units/eqdemap" \
	    "mutant-proofs-bad=$(MAKE) mutant-proofs-bad" \
	    "four-state=$(MAKE) bench-four-state bench-four-state-bad" \
	    "rec-lost-bad=$(MAKE) rec-lost-bad" \
	    "stream-fifo-bad=$(MAKE) -C tests/units/clocking stream-fifo-bad" \
	    "power-breakdown-bad=$(MAKE) power-breakdown-bad" \
	    "recovery-removal-commit-bad=$(MAKE) recovery-removal-commit-bad"

# full rebuild and sign-off
# A failing item is reported, and the own checks still run beside the
# sign-offs of both grades, one after the other. SIGNOFF_FLAGS=--record writes
# each run's figures to runs/signoff.csv.
# Every own check runs even when one fails. doc/recovery_removal.rst is then
# written from their runs on the routed layout and held to its commit.
# The hand-off netlist is proved equal to the RTL in two links: equiv-synth
# proves the synthesized netlist equal to the RTL, and the sign-off's equiv
# check proves the hand-off netlist equal to the synthesized one.
SIGNOFF_FLAGS ?=
signoff: eco gds views layout-picture
	verdict=0; \
	    { status=0; $(MAKE) -k checks || status=1; $(MAKE) recovery-removal-page || status=1; $(MAKE) recovery-removal-commit || status=1; \
	      $(MAKE) handoff-check || status=1; $(MAKE) equiv-synth || status=1; exit $$status; } > $(BUILD)/checks.log 2>&1 & checks=$$!; \
	    for config in $(SIGNOFF_CONFIGS); do \
	        name=$$(basename $$config .toml); \
	        signoff run $$config -j $(JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$name 2>&1 \
	            | tee $(BUILD)/signoff_$$name.log || verdict=1; \
	    done; \
	    wait $$checks || { verdict=1; echo "own checks failed"; }; \
	    tail -40 $(BUILD)/checks.log; \
	    exit $$verdict

handoff: gds views
	$(MAKE) handoff-check

# the SRAM LEFs with antenna gate areas that sign-off reads
sram-lefs: $(SRAM_ANTENNA_LEFS)

# design_100mhz.json is written by scripts/design_grade.py from design.json;
# the check must fail on a copy whose core period was left at 12 ns.
design-grade-bad:
	mkdir -p $(BUILD)
	sed 's/"period_ns": 10.0/"period_ns": 12.0/' design_100mhz.json > $(BUILD)/design_100mhz_bad.json
	if python3 scripts/design_grade.py --check design.json $(BUILD)/design_100mhz_bad.json; then \
	    echo "design_grade passed a stale design file"; exit 1; fi

clean:
	rm -rf $(BUILD)/flrx $(BUILD)/signoff $(BUILD)/ci
