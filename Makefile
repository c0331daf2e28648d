SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

BUILD ?= build
JOBS ?= 8
export TMPDIR ?= /tmp

SIGNOFF_CONFIG := signoff/flrx.toml

.PHONY: help model lint bench ci signoff handoff clean

help:
	@echo "make model     regenerate the test cases from the reference model"
	@echo "make lint      lint the RTL"
	@echo "make bench     sign-off checks lock, design and bench on the RTL"
	@echo "make ci        what CI runs: bench, flow to global placement, equivalence, early sign-off, floorplan check"
	@echo "make signoff   rebuild to GDS and run the whole sign-off and the project's own scripts"
	@echo "make handoff   GDS, LEF, Liberty, netlist, SPEF and SDC views"

# reference model and cases
model:
	python3 model/gen_cases.py

include tools/tools.mk
include flow/flow.mk

# quick checks
lint:
	$(LINT) $(RTL_FILES)

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff/bench

clean:
	rm -rf $(BUILD)/flrx $(BUILD)/signoff
