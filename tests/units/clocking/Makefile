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

# The clkctl bench must fail on a copy of clkctl whose reset count jumps from
# 0 to 2 (mutant 21 of the sign-off), and for the release edge alone.
MUTANT_21 := $(abspath $(BUILD))/mutant-21
MUTANT_21_LINE := before two whole cycles in reset

.PHONY: mutant-21

mutant-21:
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not defined"; exit 1; }
	rm -rf $(MUTANT_21)
	mkdir -p $(MUTANT_21)
	patch --batch --no-backup-if-mismatch -o $(MUTANT_21)/clkctl.sv $(ROOT)/rtl/clkctl.sv < $(ROOT)/tests/cases/clkctl_mutant_21.patch
	sed 's#^rtl/clkctl.sv$$#$(MUTANT_21)/clkctl.sv#' files.f > $(MUTANT_21)/files.f
	grep -qx '$(MUTANT_21)/clkctl.sv' $(MUTANT_21)/files.f
	cd $(ROOT) && { $(SIM_RUN) -f $(MUTANT_21)/files.f $(HERE)/clkctl_tb.sv > $(MUTANT_21)/sim.log 2>&1 || true; }
	cd $(ROOT) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --Mdir $(MUTANT_21)/verilator -f $(MUTANT_21)/files.f $(HERE)/clkctl_tb.sv --top-module clkctl_tb -o sim \
	  > $(MUTANT_21)/build.log
	cd $(ROOT) && { $(MUTANT_21)/verilator/sim > $(MUTANT_21)/verilator.log 2>&1 || true; }
	for log in sim verilator; do \
	  if grep -q '^BENCH PASS' $(MUTANT_21)/$$log.log; then echo "mutant-21: the bench passed in $$log"; exit 1; fi; \
	  grep -m 1 -H '$(MUTANT_21_LINE)' $(MUTANT_21)/$$log.log || { echo "mutant-21: no failed release check in $$log"; exit 1; }; \
	done
	@echo "mutant-21: the bench fails as expected"

# The sample FIFO bench must fail on a copy in which only the smp side's flush
# answer has no reset (mutant 25 of the sign-off), also in the cases that
# release core while smp is still in reset. The copied fifo_flush gets a name of
# its own so that the core side keeps the unchanged module. The power-up reset
# fails first, and Verilator stops at its first $error unless the error limit
# is raised.
MUTANT_25 := $(abspath $(BUILD))/mutant-25
MUTANT_25_LINES := 'smp flush: answer held in reset' "core flush: request fell on an answer given before the other side's latest reset"

.PHONY: mutant-25

mutant-25:
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not defined"; exit 1; }
	rm -rf $(MUTANT_25)
	mkdir -p $(MUTANT_25)
	patch --batch --no-backup-if-mismatch -o $(MUTANT_25)/fifo_flush.sv $(ROOT)/rtl/fifo_flush.sv < $(ROOT)/tests/cases/fifo_flush_mutant_25.patch
	sed 's/^  fifo_flush u_smp_flush (/  fifo_flush_mutant_25 u_smp_flush (/' $(ROOT)/rtl/sample_fifo.sv > $(MUTANT_25)/sample_fifo.sv
	test "$$(grep -c '^  fifo_flush_mutant_25 u_smp_flush ($$' $(MUTANT_25)/sample_fifo.sv)" = 1
	test "$$(grep -c '^  fifo_flush u_core_flush ($$' $(MUTANT_25)/sample_fifo.sv)" = 1
	sed 's#^rtl/sample_fifo.sv$$#$(MUTANT_25)/fifo_flush.sv\n$(MUTANT_25)/sample_fifo.sv#' files.f > $(MUTANT_25)/files.f
	grep -qx '$(MUTANT_25)/sample_fifo.sv' $(MUTANT_25)/files.f
	cd $(ROOT) && { $(SIM_RUN) -f $(MUTANT_25)/files.f $(HERE)/sample_fifo_tb.sv > $(MUTANT_25)/sim.log 2>&1 || true; }
	cd $(ROOT) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --Mdir $(MUTANT_25)/verilator -f $(MUTANT_25)/files.f $(HERE)/sample_fifo_tb.sv --top-module sample_fifo_tb -o sim \
	  > $(MUTANT_25)/build.log
	cd $(ROOT) && { $(MUTANT_25)/verilator/sim +verilator+error+limit+1000 > $(MUTANT_25)/verilator.log 2>&1 || true; }
	for log in sim verilator; do \
	  if grep -q '^BENCH PASS' $(MUTANT_25)/$$log.log; then echo "mutant-25: the bench passed in $$log"; exit 1; fi; \
	  for line in $(MUTANT_25_LINES); do \
	    grep -m 1 -H "$$line" $(MUTANT_25)/$$log.log || { echo "mutant-25: no '$$line' in $$log"; exit 1; }; \
	  done; \
	  awk '/request fell on an answer given before/ { failed = 1 } \
	       /^first sample after / { if (failed && /core released first, release/) caught++; failed = 0 } \
	       END { print FILENAME ": " caught+0 " of the cases with core released first failed"; exit !caught }' $(MUTANT_25)/$$log.log \
	    || { echo "mutant-25: no failure in the cases with core released first in $$log"; exit 1; }; \
	done
	@echo "mutant-25: the bench fails as expected"
