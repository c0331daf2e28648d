SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

ROOT := ../../..
BUILD ?= $(ROOT)/build/units/eqdemap
HERE := tests/units/eqdemap
PROOF_TIMEOUT ?= 600

.PHONY: all norm-energy-proof norm-energy-proof-bad

all: norm-energy-proof norm-energy-proof-bad

# design as the proof reads it: folder, eqdemap source
# The clock gates are black boxes through the flattening and then become the
# enables of their registers, since a solver step is one clock cycle.
define proof_design
	rm -rf $(1)
	mkdir -p $(1)
	cd $(ROOT) && yosys -q -l $(1)/read.log -p 'read_slang tests/cases/clock_gate_formal.sv $(2) --top eqdemap; \
	    proc; flatten; memory -nordff; write_json $(1)/gated.json' > /dev/null
	cd $(ROOT) && python3 scripts/gates_to_enables.py $(1)/gated.json $(1)/enabled.json --top eqdemap
	yosys -q -l $(1)/expose.log -p 'read_json $(1)/enabled.json; hierarchy -top eqdemap; \
	    expose w:rounded w:shifted_element w:norm_load; write_rtlil $(1)/eqdemap.il' > /dev/null
	cp norm_energy_clamp.sv norm_energy_clamp.sby $(1)/
	cd $(1) && { timeout $(PROOF_TIMEOUT) sby -f norm_energy_clamp.sby > sby.log 2>&1 || true; }
	grep -h 'summary: .*\(returned\|reached\|successful\)\|DONE' $(1)/sby.log
endef

# status of a task: folder, task
proof_status = $$(cut -d' ' -f1 $(1)/norm_energy_clamp_$(2)/status 2>/dev/null)

# The lower arm of the clamp of norm_energy (rtl/eqdemap.sv) is never taken in
# any cycle from reset, and the upper arm is reached.
norm-energy-proof:
	$(call proof_design,$(abspath $(BUILD))/proof,rtl/eqdemap.sv)
	test "$(call proof_status,$(abspath $(BUILD))/proof,prove)" = PASS || { echo "norm-energy-proof: not proved"; exit 1; }
	test "$(call proof_status,$(abspath $(BUILD))/proof,cover)" = PASS || { echo "norm-energy-proof: upper arm not reached"; exit 1; }
	@echo "norm-energy-proof: PASS, the lower clamp of norm_energy cannot be taken"

# With the energy sign-extended the lower arm can be taken, and the proof must fail.
norm-energy-proof-bad:
	rm -rf $(abspath $(BUILD))/bad-rtl
	mkdir -p $(abspath $(BUILD))/bad-rtl
	patch --batch --no-backup-if-mismatch -o $(abspath $(BUILD))/bad-rtl/eqdemap.sv $(ROOT)/rtl/eqdemap.sv \
	  < $(ROOT)/tests/cases/eqdemap_energy_signed.patch
	$(call proof_design,$(abspath $(BUILD))/proof-bad,$(abspath $(BUILD))/bad-rtl/eqdemap.sv)
	test "$(call proof_status,$(abspath $(BUILD))/proof-bad,prove)" = FAIL || { echo "norm-energy-proof-bad: no failure found"; exit 1; }
	grep -m 1 'Assert failed in norm_energy_clamp' $(abspath $(BUILD))/proof-bad/sby.log
	@echo "norm-energy-proof-bad: PASS, the proof fails on a sign-extended energy"
