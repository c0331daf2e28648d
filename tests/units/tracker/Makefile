SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

ROOT := ../../..
BUILD ?= $(ROOT)/build/units/tracker
HERE := tests/units/tracker
CASE := tests/cases/tracker_unit

-include $(ROOT)/tools/tools.mk

.PHONY: all case sim verilator

all: case sim verilator

# the committed case must be what the model writes today
case:
	mkdir -p $(BUILD)/case
	cd $(ROOT) && python3 $(HERE)/stimulus.py $(abspath $(BUILD))/case > $(abspath $(BUILD))/case.log
	diff -q $(ROOT)/$(CASE)/jobs.hex $(BUILD)/case/jobs.hex
	diff -q $(ROOT)/$(CASE)/expected.hex $(BUILD)/case/expected.hex

# the simulator's command comes from the tools include
sim:
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not defined"; exit 1; }
	mkdir -p $(BUILD)
	cd $(ROOT) && $(SIM_RUN) -f $(HERE)/files.f $(HERE)/tracker_tb.sv --top tracker_tb | tee $(abspath $(BUILD))/sim.log
	grep -q '^BENCH PASS' $(BUILD)/sim.log

verilator:
	mkdir -p $(BUILD)/verilator
	cd $(ROOT) && verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --Mdir $(abspath $(BUILD))/verilator -f $(HERE)/files.f $(HERE)/tracker_tb.sv --top-module tracker_tb -o sim \
	  > $(abspath $(BUILD))/verilator-build.log
	cd $(ROOT) && $(abspath $(BUILD))/verilator/sim | tee $(abspath $(BUILD))/verilator.log
	grep -q '^BENCH PASS' $(BUILD)/verilator.log
