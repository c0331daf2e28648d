MUTANT_BUILD := $(BUILD)/mutants
MUTANT_TIMEOUT ?= 3600
VITERBI_FILES := rtl/viterbi.sv rtl/viterbi_acs.sv rtl/viterbi_traceback.sv
PAIR_FILES := tests/cases/viterbi_rs_pair.sv $(VITERBI_FILES) rtl/rs_decoder.sv rtl/rs_sequencer.sv \
    rtl/rs_copier.sv rtl/rs_syndrome.sv rtl/rs_berlekamp.sv rtl/rs_chien_forney.sv rtl/rs_gf_mul.sv
FORMAL_CLOCK_GATE := tests/cases/clock_gate_formal.sv
PSYNC_FILES := rtl/psync.sv rtl/psync_multiplier.sv rtl/cordic.sv

.PHONY: mutant-proofs-bad mutant-2-bad mutant-95-bad gates-to-enables-bad

mutant-proofs-bad: mutant-2-bad mutant-95-bad gates-to-enables-bad

# Harness for proofs that a mutant changes no output, in SymbiYosys, with the
# invariants that make a proof inductive written out in tests/cases. It served
# mutants 2 and 95 of run r04, which inverted a bit in the hold path of
# blocks_seen and of in_gap; release 2.0 holds both registers with a clock
# gate and has no such hold path, so those mutants and their proofs are gone.
# The two bad inputs below show that the harness finds an output difference
# and that its induction does not pass a mutant that changes an output.

# copy of the RTL with one patch: folder, patch
define mutant_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -rL rtl $(1)/
	patch -d $(1) -p1 --batch --no-backup-if-mismatch < $(2)
endef

# design as Yosys reads it, without assertions, every register a port: folder, name, top, files.
# The clock gates are kept as cells through the flattening and then become
# the enables of their registers (scripts/gates_to_enables.py), since the
# proofs take one solver step as one clock cycle.
define mutant_read
	mkdir -p $(1)
	yosys -q -l $(1)/$(2).read.log -p 'read_slang --ignore-assertions $(FORMAL_CLOCK_GATE) $(4) --top $(3); \
	    proc; flatten; memory -nordff; \
	    write_json $(1)/$(2).gated.json' > /dev/null
	python3 scripts/gates_to_enables.py $(1)/$(2).gated.json $(1)/$(2).enabled.json --top $(3)
	yosys -q -l $(1)/$(2).log -p 'read_json $(1)/$(2).enabled.json; hierarchy -top $(3); \
	    opt_dff -nodffe -nosdff; setundef -zero; opt_clean; setattr -set top_port 1 x:*; expose -dff; \
	    rename $(3) $(2); write_json $(1)/$(2).json; write_rtlil $(1)/$(2).il' > /dev/null
endef

# run a job and keep its status: folder, job
define mutant_run
	cp scripts/$(2).sby $(1)/
	cd $(1) && { timeout $(MUTANT_TIMEOUT) sby -f $(2).sby > $(2).log 2>&1 || true; }
	grep -h 'summary:\|DONE' $(1)/$(2).log | tail -8
endef

define mutant_proved
	test "$$(cut -d' ' -f1 $(1)/$(2)/status 2>/dev/null)" = PASS || { echo "$(2) in $(1): not proved"; exit 1; }
endef

# A mutant that does change an output must give a trace in which an output
# differs. Any other end fails.
define mutant_differs
	test "$$(cut -d' ' -f1 $(1)/$(2)/status 2>/dev/null)" = FAIL || { echo "$(2) in $(1): no difference found"; exit 1; }
	grep -m 1 'failed assertion miter.output_' $(1)/$(2).log || { echo "$(2) in $(1): no output differs"; exit 1; }
endef

# pending_valid inverted, which starts the sequencer with no codeword
mutant-2-bad:
	$(call mutant_copy,$(MUTANT_BUILD)/2-bad,tests/cases/rs_decoder_pending_inverted.patch)
	$(call mutant_read,$(MUTANT_BUILD)/2-bad/outputs,gold,viterbi_rs_pair,$(PAIR_FILES))
	$(call mutant_read,$(MUTANT_BUILD)/2-bad/outputs,gate,viterbi_rs_pair,$(PAIR_FILES:rtl/%=$(MUTANT_BUILD)/2-bad/rtl/%))
	python3 scripts/mutant_miter.py $(MUTANT_BUILD)/2-bad/outputs/gold.json $(MUTANT_BUILD)/2-bad/outputs/miter.sv \
	    --gate $(MUTANT_BUILD)/2-bad/outputs/gate.json --reset rst_n --outputs-only
	$(call mutant_run,$(MUTANT_BUILD)/2-bad/outputs,mutant_difference)
	$(call mutant_differs,$(MUTANT_BUILD)/2-bad/outputs,mutant_difference)
	@echo "mutant-2-bad: PASS, an output difference is found"

# the gap flag inverted as it is loaded
mutant-95-bad:
	$(call mutant_copy,$(MUTANT_BUILD)/95-bad,tests/cases/psync_gap_inverted.patch)
	$(call mutant_read,$(MUTANT_BUILD)/95-bad/outputs,gold,psync,$(PSYNC_FILES))
	$(call mutant_read,$(MUTANT_BUILD)/95-bad/outputs,gate,psync,$(PSYNC_FILES:rtl/%=$(MUTANT_BUILD)/95-bad/rtl/%))
	python3 scripts/mutant_miter.py $(MUTANT_BUILD)/95-bad/outputs/gold.json $(MUTANT_BUILD)/95-bad/outputs/miter.sv \
	    --gate $(MUTANT_BUILD)/95-bad/outputs/gate.json --reset rst_n --outputs-only
	$(call mutant_run,$(MUTANT_BUILD)/95-bad/outputs,mutant_difference)
	$(call mutant_differs,$(MUTANT_BUILD)/95-bad/outputs,mutant_difference)
	mkdir -p $(MUTANT_BUILD)/95-bad/miter
	cp $(MUTANT_BUILD)/95-bad/outputs/gold.json $(MUTANT_BUILD)/95-bad/outputs/gold.il \
	    $(MUTANT_BUILD)/95-bad/outputs/gate.json $(MUTANT_BUILD)/95-bad/outputs/gate.il $(MUTANT_BUILD)/95-bad/miter/
	python3 scripts/mutant_miter.py $(MUTANT_BUILD)/95-bad/miter/gold.json $(MUTANT_BUILD)/95-bad/miter/miter.sv \
	    --gate $(MUTANT_BUILD)/95-bad/miter/gate.json --reset rst_n --invariants tests/cases/psync_mutant_95.svh \
	    --unpaired in_gap ctx_a_gap ctx_b_gap ctx_c_gap
	$(call mutant_run,$(MUTANT_BUILD)/95-bad/miter,mutant_miter)
	if [ "$$(cut -d' ' -f1 $(MUTANT_BUILD)/95-bad/miter/mutant_miter/status 2>/dev/null)" = PASS ]; then \
	    echo "mutant-95-bad: the proof passed a mutant that changes an output"; exit 1; fi
	@echo "mutant-95-bad: PASS, an output difference is found and the proof does not pass"

# a gated clock that also reaches logic: the gates cannot become enables, and
# the transform must stop rather than write a design
gates-to-enables-bad:
	mkdir -p $(MUTANT_BUILD)/gates-bad
	yosys -q -p 'read_slang $(FORMAL_CLOCK_GATE) tests/cases/gated_clock_into_logic.sv --top gated_clock_into_logic; proc; flatten; write_json $(MUTANT_BUILD)/gates-bad/gated.json' > /dev/null
	if python3 scripts/gates_to_enables.py $(MUTANT_BUILD)/gates-bad/gated.json $(MUTANT_BUILD)/gates-bad/enabled.json \
	    --top gated_clock_into_logic; then echo "gates-to-enables-bad: a gated clock into logic was taken"; exit 1; fi
	@echo "gates-to-enables-bad: PASS, the gated clock into logic is refused"
