SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

ROOT := ../../..
BUILD ?= $(ROOT)/build/units/clocking
BENCHES := clkctl sample_fifo stream_fifo
HERE := tests/units/clocking

# the stream bench writes through the copier of the decoder
stream_fifo_FILES := rtl/rs_copier.sv

# listed misses
# Cases that fail on the present RTL stay in the bench and are listed here. A
# run passes when exactly these fail, and fails when any other check fails or
# when a listed case passes.
stream_fifo_MISSES :=
stream_fifo_MISS_COUNT := 0
stream_fifo_RUN_ARGS := +verilator+error+limit+1000

define bench_verdict
	@log=$(1); \
	if grep -q '^BENCH PASS' $$log; then \
	  if [ "$(2)" != 0 ]; then echo "$$log: the listed misses pass now"; exit 1; fi; \
	  exit 0; \
	fi; \
	if [ "$(2)" = 0 ]; then echo "$$log: BENCH FAIL"; exit 1; fi; \
	failed=$$(sed -n 's/^[0-9]* passed, \([0-9]*\) failed.*/\1/p' $$log | tail -1); \
	misses=$$(grep -c '^MISS ' $$log || true); \
	if [ -z "$$failed" ]; then echo "$$log: the bench did not finish"; exit 1; fi; \
	if [ "$$failed" -ne $(2) ] || [ "$$misses" -ne $(2) ]; then \
	  echo "$$log: $$failed checks and $$misses cases failed, $(2) are listed"; exit 1; fi; \
	for name in $(3); do \
	  grep -H -F "MISS $$name: " $$log || { echo "$$log: listed case '$$name' did not fail"; exit 1; }; \
	done; \
	echo "$$log: only the $(2) listed misses failed"
endef

-include $(ROOT)/tools/tools.mk

.PHONY: all sim verilator $(BENCHES:%=sim-%) $(BENCHES:%=verilator-%)

all: sim verilator

sim: $(BENCHES:%=sim-%)

verilator: $(BENCHES:%=verilator-%)

# the simulator's command comes from the tools include
$(BENCHES:%=sim-%): sim-%:
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not defined"; exit 1; }
	mkdir -p $(BUILD)
	cd $(ROOT) && { $(SIM_RUN) -f $(HERE)/files.f $($*_FILES) $(HERE)/$*_tb.sv || true; } | tee $(abspath $(BUILD))/sim-$*.log
	$(call bench_verdict,$(BUILD)/sim-$*.log,$(or $($*_MISS_COUNT),0),$($*_MISSES))

$(BENCHES:%=verilator-%): verilator-%:
	mkdir -p $(BUILD)/verilator-$*
	cd $(ROOT) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --Mdir $(abspath $(BUILD))/verilator-$* -f $(HERE)/files.f $($*_FILES) $(HERE)/$*_tb.sv --top-module $*_tb -o sim \
	  > $(abspath $(BUILD))/verilator-$*/build.log
	cd $(ROOT) && { $(abspath $(BUILD))/verilator-$*/sim $($*_RUN_ARGS) || true; } | tee $(abspath $(BUILD))/verilator-$*.log
	$(call bench_verdict,$(BUILD)/verilator-$*.log,$(or $($*_MISS_COUNT),0),$($*_MISSES))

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

# The sample FIFO bench must fail on a copy in which bit 14 of memory entry 14
# reads as 1 (mutant 13 of the draw on commit 2abc08e), in the data case that
# compares every word taken with the word put in, and in its check that every
# entry held every bit at 0. The sequence cases fail on it first, so the error
# limit of Verilator is raised past their failures.
MUTANT_13 := $(abspath $(BUILD))/mutant-13
MUTANT_13_LINES := ': data, [a-z0-9 ,]*: word [0-9a-f]* taken, [0-9a-f]* put in$$' ': data: entry 14 saw bits'

.PHONY: mutant-13

mutant-13:
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not defined"; exit 1; }
	rm -rf $(MUTANT_13)
	mkdir -p $(MUTANT_13)
	patch --batch --no-backup-if-mismatch -o $(MUTANT_13)/sample_fifo.sv $(ROOT)/rtl/sample_fifo.sv < $(ROOT)/tests/cases/sample_fifo_mutant_13.patch
	sed 's#^rtl/sample_fifo.sv$$#$(MUTANT_13)/sample_fifo.sv#' files.f > $(MUTANT_13)/files.f
	grep -qx '$(MUTANT_13)/sample_fifo.sv' $(MUTANT_13)/files.f
	cd $(ROOT) && { $(SIM_RUN) -f $(MUTANT_13)/files.f $(HERE)/sample_fifo_tb.sv > $(MUTANT_13)/sim.log 2>&1 || true; }
	cd $(ROOT) && verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --Mdir $(MUTANT_13)/verilator -f $(MUTANT_13)/files.f $(HERE)/sample_fifo_tb.sv --top-module sample_fifo_tb -o sim \
	  > $(MUTANT_13)/build.log
	cd $(ROOT) && { $(MUTANT_13)/verilator/sim +verilator+error+limit+100000 > $(MUTANT_13)/verilator.log 2>&1 || true; }
	for log in sim verilator; do \
	  grep -q '^[0-9]* passed, [0-9]* failed' $(MUTANT_13)/$$log.log || { echo "mutant-13: the bench did not finish in $$log"; exit 1; }; \
	  if grep -q '^BENCH PASS' $(MUTANT_13)/$$log.log; then echo "mutant-13: the bench passed in $$log"; exit 1; fi; \
	  for line in $(MUTANT_13_LINES); do \
	    grep -m 1 -H "$$line" $(MUTANT_13)/$$log.log || { echo "mutant-13: no '$$line' in $$log"; exit 1; }; \
	  done; \
	  grep -H '^[0-9]* passed, [0-9]* failed' $(MUTANT_13)/$$log.log; \
	done
	@echo "mutant-13: the bench fails as expected"

# The clear of taken_gray with a beat still presented, the then arm of
# beat_held in rtl/stream_fifo.sv, is left unreached by the top-level bench.
# The stream bench must reach it, seen in Verilator's line and branch coverage.
TAKEN_HELD := $(abspath $(BUILD))/taken-held
TAKEN_HELD_LINE := taken_gray <= beat_held ? 2'b10 : 2'b00;

.PHONY: taken-held-coverage

taken-held-coverage:
	rm -rf $(TAKEN_HELD)
	mkdir -p $(TAKEN_HELD)
	cd $(ROOT) && verilator --binary --timing --coverage-line -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --Mdir $(TAKEN_HELD)/verilator -f $(HERE)/files.f $(stream_fifo_FILES) $(HERE)/stream_fifo_tb.sv \
	  --top-module stream_fifo_tb -o sim > $(TAKEN_HELD)/build.log 2>&1 || { tail -20 $(TAKEN_HELD)/build.log; exit 1; }
	cd $(ROOT) && { $(TAKEN_HELD)/verilator/sim $(stream_fifo_RUN_ARGS) +verilator+coverage+file+$(TAKEN_HELD)/coverage.dat \
	  > $(TAKEN_HELD)/verilator.log 2>&1 || true; }
	$(call bench_verdict,$(TAKEN_HELD)/verilator.log,$(stream_fifo_MISS_COUNT),$(stream_fifo_MISSES))
	python3 ../coverage_point.py $(TAKEN_HELD)/coverage.dat $(ROOT)/rtl/stream_fifo.sv "$(TAKEN_HELD_LINE)" cond_then

# The stream bench must fail on each copy of the stream FIFO in
# tests/cases/stream_fifo, in each case listed for that copy and with its MISS
# line. Verilator stops at its first $error unless the error limit is raised.
STREAM_FIFO_BAD := taken_reset taken_presented taken_next_beat no_open_window \
  short_open_window no_held_beat single_pulse
STREAM_FIFO_BAD_DIR := $(abspath $(BUILD))/stream-fifo-bad

STREAM_FIFO_MISSES_taken_reset := 'last beat 0.000 ns' 'last beat 0.001 ns' 'last beat 1.000 ns' \
  'first beat -1.000 ns' 'first beat -0.001 ns' 'first beat 0.000 ns' 'first beat 0.001 ns' \
  'first beat 1.000 ns' 'core stop copy' 'core stop whole' 'rec then core 300 ns' 'flush end +20' \
  'two resets 40 ns' 'two resets 100 ns' 'reset at request end' 'short pulse copy' 'short pulse whole'
STREAM_FIFO_MISSES_taken_presented := 'first beat -1.000 ns' 'first beat 1.000 ns' 'two resets 40 ns' \
  'short pulse copy'
STREAM_FIFO_MISSES_taken_next_beat := 'last beat -1.000 ns' 'two resets 40 ns'
STREAM_FIFO_MISSES_no_open_window := 'core flush' 'core then rec 30 ns' 'rec then core 30 ns' \
  'flush end +1' 'reset at request end, second'
STREAM_FIFO_MISSES_short_open_window := 'flush end +1'
STREAM_FIFO_MISSES_no_held_beat := 'flush end +20'
STREAM_FIFO_MISSES_single_pulse := 'last beat -1.000 ns' 'last beat -0.001 ns' 'core stop whole' \
  'short pulse whole'

.PHONY: stream-fifo-bad $(STREAM_FIFO_BAD:%=stream-fifo-bad-%)

stream-fifo-bad: $(STREAM_FIFO_BAD:%=stream-fifo-bad-%)
	@echo "stream-fifo-bad: the bench fails on every bad input as expected"

$(STREAM_FIFO_BAD:%=stream-fifo-bad-%): stream-fifo-bad-%:
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not defined"; exit 1; }
	@test -n "$(STREAM_FIFO_MISSES_$*)" || { echo "stream-fifo-bad-$*: no cases listed"; exit 1; }
	rm -rf $(STREAM_FIFO_BAD_DIR)/$*
	mkdir -p $(STREAM_FIFO_BAD_DIR)/$*
	patch --batch --no-backup-if-mismatch -o $(STREAM_FIFO_BAD_DIR)/$*/stream_fifo.sv $(ROOT)/rtl/stream_fifo.sv < $(ROOT)/tests/cases/stream_fifo/$*.patch
	sed 's#^rtl/stream_fifo.sv$$#$(STREAM_FIFO_BAD_DIR)/$*/stream_fifo.sv#' files.f > $(STREAM_FIFO_BAD_DIR)/$*/files.f
	grep -qx '$(STREAM_FIFO_BAD_DIR)/$*/stream_fifo.sv' $(STREAM_FIFO_BAD_DIR)/$*/files.f
	cd $(ROOT) && { $(SIM_RUN) -f $(STREAM_FIFO_BAD_DIR)/$*/files.f $(stream_fifo_FILES) $(HERE)/stream_fifo_tb.sv > $(STREAM_FIFO_BAD_DIR)/$*/sim.log 2>&1 || true; }
	cd $(ROOT) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --Mdir $(STREAM_FIFO_BAD_DIR)/$*/verilator -f $(STREAM_FIFO_BAD_DIR)/$*/files.f $(stream_fifo_FILES) \
	  $(HERE)/stream_fifo_tb.sv --top-module stream_fifo_tb -o sim > $(STREAM_FIFO_BAD_DIR)/$*/build.log 2>&1
	cd $(ROOT) && { $(STREAM_FIFO_BAD_DIR)/$*/verilator/sim +verilator+error+limit+1000 > $(STREAM_FIFO_BAD_DIR)/$*/verilator.log 2>&1 || true; }
	for log in sim verilator; do \
	  grep -q '^[0-9]* passed, [0-9]* failed' $(STREAM_FIFO_BAD_DIR)/$*/$$log.log || { echo "stream-fifo-bad-$*: the bench did not finish in $$log"; exit 1; }; \
	  if grep -q '^BENCH PASS' $(STREAM_FIFO_BAD_DIR)/$*/$$log.log; then echo "stream-fifo-bad-$*: the bench passed in $$log"; exit 1; fi; \
	  for name in $(STREAM_FIFO_MISSES_$*); do \
	    grep -m 1 -H -F "MISS $$name: " $(STREAM_FIFO_BAD_DIR)/$*/$$log.log || { echo "stream-fifo-bad-$*: no miss in '$$name' in $$log"; exit 1; }; \
	  done; \
	done
	@echo "stream-fifo-bad-$*: the bench fails as expected"
