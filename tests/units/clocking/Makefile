SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

ROOT := ../../..
BUILD ?= $(ROOT)/build/units/clocking
BENCHES := clkctl sample_fifo stream_fifo
HERE := tests/units/clocking

-include $(ROOT)/tools/tools.mk

.PHONY: all sim verilator $(BENCHES:%=sim-%) $(BENCHES:%=verilator-%)

all: sim verilator

sim: $(BENCHES:%=sim-%)

verilator: $(BENCHES:%=verilator-%)

# the simulator's command comes from the tools include
$(BENCHES:%=sim-%): sim-%:
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not defined"; exit 1; }
	mkdir -p $(BUILD)
	cd $(ROOT) && $(SIM_RUN) -f $(HERE)/files.f $(HERE)/$*_tb.sv | tee $(abspath $(BUILD))/sim-$*.log
	grep -q '^BENCH PASS' $(BUILD)/sim-$*.log

$(BENCHES:%=verilator-%): verilator-%:
	mkdir -p $(BUILD)/verilator-$*
	cd $(ROOT) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --Mdir $(abspath $(BUILD))/verilator-$* -f $(HERE)/files.f $(HERE)/$*_tb.sv --top-module $*_tb -o sim \
	  > $(abspath $(BUILD))/verilator-$*/build.log
	cd $(ROOT) && $(abspath $(BUILD))/verilator-$*/sim | tee $(abspath $(BUILD))/verilator-$*.log
	grep -q '^BENCH PASS' $(BUILD)/verilator-$*.log
