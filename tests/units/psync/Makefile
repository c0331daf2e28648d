UNIT := psync
GENERATOR := stimulus.py
CASE := tests/cases/psync_unit
CASE_FILES := words.hex expected.hex config.hex

# Bit 0 of channel 4's corr_im reads as 0 at the register output. Only channel
# 4 may fail.
MUTANT := 2
MUTANT_RTL := rtl/psync.sv
MUTANT_LINE := ^MISMATCH update [0-9]* channel 4: 
MUTANT_ONLY := ^MISMATCH update [0-9]* channel 4: 

include ../unit.mk

# The bench on the RTL as it was before each rule of the detector and the frame
# tracker (tests/cases/psync_rules/before_RULE.patch), in Verilator: it must fail on every channel whose
# stream shows the rule, and first on one of them. Without the quiet symbols, or
# with symbol 0 alone measured against the fall, every channel loses its lock
# at another sample, and channel 3 fails first. Without the keep run of a
# plateau, noise of the first part locks channels 0 and 2. Without the solid
# fall, channel 1 takes the first S2 of its second transmission at 12 dB, and
# without the phase test channel 0 takes its burst as a new frame, while with
# the phase test off the symbol grid channel 4 turns down its second
# transmission, 0.97 spacing up. Without the
# provisional frame channels 1 and 3 raise the lock at a first S2 that is not
# solid, and without the verdicts channels 3 and 5 keep the frames of their lone
# S2, followed by loud noise.
RULES := min_power arming_power fall_window enable quiet_symbol quiet_reference new_transmission plateau solid provisional verify held grid opposed
channels_min_power := 0 2 4 6
channels_arming_power := 4
channels_fall_window := 3
channels_enable := 6
channels_quiet_symbol := 1 2 3
channels_quiet_reference := 1 2 3
channels_new_transmission := 4
channels_plateau := 0 2
channels_solid := 1
channels_provisional := 1 3
channels_verify := 3 5
channels_held := 5
channels_grid := 4
channels_opposed := 0
RULES_DIR := $(abspath $(BUILD))/rules
empty :=
space := $(empty) $(empty)

.PHONY: rules-before $(RULES:%=rule-before-%)

rules-before: $(RULES:%=rule-before-%)

$(RULES:%=rule-before-%): rule-before-%:
	rm -rf $(RULES_DIR)/$*
	mkdir -p $(RULES_DIR)/$*
	patch --batch --no-backup-if-mismatch -o $(RULES_DIR)/$*/psync.sv $(ROOT)/rtl/psync.sv < $(ROOT)/tests/cases/psync_rules/before_$*.patch
	sed 's#^rtl/psync.sv$$#$(RULES_DIR)/$*/psync.sv#' files.f > $(RULES_DIR)/$*/files.f
	grep -qx '$(RULES_DIR)/$*/psync.sv' $(RULES_DIR)/$*/files.f
	$(call verilate,$(RULES_DIR)/$*,$(RULES_DIR)/$*/files.f)
	cd $(ROOT) && { $(RULES_DIR)/$*/verilator/sim > $(RULES_DIR)/$*/verilator.log 2>&1 || true; }
	log=$(RULES_DIR)/$*/verilator.log; \
	grep -q '^[0-9]* passed, [0-9]* failed' $$log || { echo "rule-before-$*: the bench did not finish"; exit 1; }; \
	if grep -q '^BENCH PASS' $$log; then echo "rule-before-$*: the bench passed"; exit 1; fi; \
	for channel in $(channels_$*); do \
	  grep -q "^FAILED channel $$channel: " $$log || { echo "rule-before-$*: channel $$channel did not fail"; exit 1; }; \
	done; \
	grep -m 1 '^MISMATCH' $$log | grep -q '^MISMATCH update [0-9]* channel [$(subst $(space),,$(channels_$*))]: ' \
	  || { echo "rule-before-$*: the first failure is not on channels $(channels_$*)"; exit 1; }; \
	grep -H -m 1 '^MISMATCH' $$log; \
	grep -H '^FAILED channel\|^[0-9]* passed, [0-9]* failed' $$log
	@echo "rule-before-$*: the bench fails as expected"
