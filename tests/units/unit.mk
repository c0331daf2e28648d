# unit bench with a generated case and one mutant to catch
# The including Makefile sets UNIT, GENERATOR, CASE, CASE_FILES, MUTANT,
# MUTANT_RTL (the file that the mutant's patch changes) and MUTANT_LINE (a
# failure line that the mutant must give), and may set MUTANT_ONLY, a pattern
# that every MISMATCH line of the mutant must match.
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

ROOT := ../../..
BUILD ?= $(ROOT)/build/units/$(UNIT)
HERE := tests/units/$(UNIT)
VERILATOR_FLAGS := --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps

-include $(ROOT)/tools/tools.mk

.PHONY: all case sim verilator mutant-$(MUTANT)

all: case sim verilator

# the committed case must be what the generator writes today
case:
	mkdir -p $(BUILD)/case
	cd $(ROOT) && python3 $(HERE)/$(GENERATOR) $(abspath $(BUILD))/case > $(abspath $(BUILD))/case.log
	for name in $(CASE_FILES); do diff -q $(ROOT)/$(CASE)/$$name $(BUILD)/case/$$name; done

# the simulator's command comes from the tools include
sim:
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not defined"; exit 1; }
	mkdir -p $(BUILD)
	cd $(ROOT) && $(SIM_RUN) -f $(HERE)/files.f $(HERE)/$(UNIT)_tb.sv $(SIM_TOP) $(UNIT)_tb | tee $(abspath $(BUILD))/sim.log
	grep -q '^BENCH PASS' $(BUILD)/sim.log

# build and run in Verilator: folder, file list
define verilate
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) --Mdir $(1)/verilator -f $(2) $(HERE)/$(UNIT)_tb.sv \
	  --top-module $(UNIT)_tb -o sim > $(1)/verilator-build.log 2>&1 || { tail -20 $(1)/verilator-build.log; exit 1; }
endef

verilator:
	mkdir -p $(BUILD)
	$(call verilate,$(abspath $(BUILD)),$(HERE)/files.f)
	cd $(ROOT) && $(abspath $(BUILD))/verilator/sim | tee $(abspath $(BUILD))/verilator.log
	grep -q '^BENCH PASS' $(BUILD)/verilator.log

# The bench must fail on a copy of the RTL with the mutant's patch, in both
# simulators, with MUTANT_LINE.
MUTANT_DIR := $(abspath $(BUILD))/mutant-$(MUTANT)
MUTANT_NAME := $(notdir $(MUTANT_RTL))

mutant-$(MUTANT):
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not defined"; exit 1; }
	rm -rf $(MUTANT_DIR)
	mkdir -p $(MUTANT_DIR)
	patch --batch --no-backup-if-mismatch -o $(MUTANT_DIR)/$(MUTANT_NAME) $(ROOT)/$(MUTANT_RTL) \
	  < $(ROOT)/tests/cases/$(UNIT)_mutant_$(MUTANT).patch
	sed 's#^$(MUTANT_RTL)$$#$(MUTANT_DIR)/$(MUTANT_NAME)#' files.f > $(MUTANT_DIR)/files.f
	grep -qx '$(MUTANT_DIR)/$(MUTANT_NAME)' $(MUTANT_DIR)/files.f
	cd $(ROOT) && { $(SIM_RUN) -f $(MUTANT_DIR)/files.f $(HERE)/$(UNIT)_tb.sv $(SIM_TOP) $(UNIT)_tb > $(MUTANT_DIR)/sim.log 2>&1 || true; }
	$(call verilate,$(MUTANT_DIR),$(MUTANT_DIR)/files.f)
	cd $(ROOT) && { $(MUTANT_DIR)/verilator/sim > $(MUTANT_DIR)/verilator.log 2>&1 || true; }
	for log in sim verilator; do \
	  grep -q '^[0-9]* passed, [0-9]* failed' $(MUTANT_DIR)/$$log.log || { echo "mutant-$(MUTANT): the bench did not finish in $$log"; exit 1; }; \
	  if grep -q '^BENCH PASS' $(MUTANT_DIR)/$$log.log; then echo "mutant-$(MUTANT): the bench passed in $$log"; exit 1; fi; \
	  grep -m 1 -H '$(MUTANT_LINE)' $(MUTANT_DIR)/$$log.log || { echo "mutant-$(MUTANT): no '$(MUTANT_LINE)' in $$log"; exit 1; }; \
	  if [ -n '$(MUTANT_ONLY)' ] && grep '^MISMATCH' $(MUTANT_DIR)/$$log.log | grep -v '$(MUTANT_ONLY)'; then \
	    echo "mutant-$(MUTANT): failures outside '$(MUTANT_ONLY)' in $$log"; exit 1; fi; \
	  grep -H '^[0-9]* passed, [0-9]* failed' $(MUTANT_DIR)/$$log.log; \
	done
	@echo "mutant-$(MUTANT): the bench fails as expected"
