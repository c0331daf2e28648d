# scan capture on the hand-off netlist
# The reference evaluates the synthesized netlist one cycle from the loaded
# state. The chain order comes from the stitched stage, and the netlist under
# test must have the same chains.
CAPTURE_NETLIST ?= $(FLOW_BUILD)/handoff/flrx.v
CAPTURE_REFERENCE ?= $(FLOW_BUILD)/synth.v
CAPTURE_PATTERNS ?= 32
CAPTURE_SEED ?= 1
CAPTURE_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
CAPTURE_MACROS = $(wildcard $(VIEW_BUILD)/sky130_sram_*_TT_1p8V_25C.lib)
CAPTURE_STITCH := $(CHECK_BUILD)/capture_stitch.v

.PHONY: scan-capture scan-capture-bad scan-capture-edited

$(CAPTURE_STITCH): $(FLOW_BUILD)/$(SCAN_STAGE).odb
	@test -n "$(PNR_RUN)" || { echo "capture: the router is not defined"; exit 1; }
	mkdir -p $(CHECK_BUILD)
	rm -f $@
	SCAN_STAGE=$(SCAN_STAGE) SCAN_EDIT= SCAN_NETLIST=$(CHECK_BUILD)/capture_stitch_new.v SCAN_CHAINS=$(CHECK_BUILD)/capture_stitch_trace.txt \
	    timeout $(CHECK_TIMEOUT) $(PNR_RUN) scripts/scan_chains.tcl > $(CHECK_BUILD)/capture_stitch.log 2>&1 \
	    || { tail -5 $(CHECK_BUILD)/capture_stitch.log; exit 1; }
	mv $(CHECK_BUILD)/capture_stitch_new.v $@

define capture_reference
	@test -n "$(PYTHON_EXE)" || { echo "capture: no Python"; exit 1; }
	mkdir -p $(CHECK_BUILD)
	test -f $(FLOW_BUILD)/$(SCAN_STAGE).log || { echo "capture: no stitch report $(FLOW_BUILD)/$(SCAN_STAGE).log"; exit 1; }
	sed -n 's/^scan: chain \([0-9]*\) has \([0-9]*\) flops$$/\1 \2/p' $(FLOW_BUILD)/$(SCAN_STAGE).log > $(CHECK_BUILD)/$(1)_report.txt
	test "$$(wc -l < $(CHECK_BUILD)/$(1)_report.txt)" -eq 8 || { echo "capture: the stitch report does not list 8 chains"; exit 1; }
	sed 's/^chain \([0-9]*\) flops \([0-9]*\) .*$$/\1 \2/' $(CHECK_BUILD)/capture_stitch_trace.txt | diff $(CHECK_BUILD)/$(1)_report.txt - \
	    || { echo "capture: the stitched chains differ from the stitch report"; exit 1; }
	timeout $(CHECK_TIMEOUT) $(PYTHON_EXE) scripts/capture_reference.py --liberty $(CAPTURE_LIBERTY) \
	    --macro-liberty $(CAPTURE_MACROS) --reference $(CAPTURE_REFERENCE) --stitched $(CAPTURE_STITCH) --netlist $(2) \
	    --lengths $(CHECK_BUILD)/$(1)_report.txt --patterns $(CAPTURE_PATTERNS) --seed $(CAPTURE_SEED) \
	    --out $(CHECK_BUILD)/$(1)_patterns.txt --map $(CHECK_BUILD)/$(1)_chains.txt > $(CHECK_BUILD)/$(1)_reference.log 2>&1 \
	    || { tail -3 $(CHECK_BUILD)/$(1)_reference.log; exit 1; }
	grep '^capture:' $(CHECK_BUILD)/$(1)_reference.log
	test "$$(tail -1 $(CHECK_BUILD)/$(1)_reference.log)" = "capture: reference PASS"
endef

define capture_simulation
	@test -n "$(SIM_RUN)" -a -n "$(SIM_TOP)" || { echo "capture: the simulator is not defined"; exit 1; }
	timeout $(CHECK_TIMEOUT) $(SIM_RUN) -f tests/scan/files.f $(2) tests/scan/capture_tb.sv $(SIM_TOP) capture_tb \
	    +patterns=$(CHECK_BUILD)/$(1)_patterns.txt $$(sed 's/^\([0-9]*\) \([0-9]*\)$$/+length\1=\2/' $(CHECK_BUILD)/$(1)_report.txt) \
	    > $(CHECK_BUILD)/$(1).log 2>&1 || { grep -m 30 '^CAPTURE' $(CHECK_BUILD)/$(1).log; exit 1; }
	grep '^CAPTURE' $(CHECK_BUILD)/$(1).log
	test "$$(grep '^CAPTURE' $(CHECK_BUILD)/$(1).log | tail -1)" = "CAPTURE PASS"
endef

scan-capture: $(CAPTURE_STITCH)
	$(call capture_reference,capture,$(CAPTURE_NETLIST))
	$(call capture_simulation,capture,$(CAPTURE_NETLIST))

# The check must fail on a copy of the netlist with the SCE pin of one flop
# of chain 3 tied high, and on one with the D pin of one flop tied low. The
# case script picks a flop whose expected unload shows the fault.
CAPTURE_CASES := sce d

scan-capture-bad: $(CAPTURE_STITCH)
	$(call capture_reference,capture_bad_base,$(CAPTURE_NETLIST))
	for case in $(CAPTURE_CASES); do \
	    $(PYTHON_EXE) tests/cases/capture_bad_netlist.py $$case $(CAPTURE_NETLIST) $(CHECK_BUILD)/capture_bad_base_patterns.txt \
	        $(CHECK_BUILD)/capture_bad_base_chains.txt $(CHECK_BUILD)/capture_bad_$$case.v > $(CHECK_BUILD)/capture_bad_$$case.case; \
	    echo "capture case $$case: $$(cat $(CHECK_BUILD)/capture_bad_$$case.case)"; \
	    if $(MAKE) --no-print-directory scan-capture-edited CAPTURE_CASE=$$case > $(CHECK_BUILD)/capture_bad_$$case.make.log 2>&1; then \
	        echo "scan capture passed the netlist of case $$case"; exit 1; fi; \
	    read chain position rest < $(CHECK_BUILD)/capture_bad_$$case.case; \
	    grep -m 3 "^CAPTURE mismatch chain $$chain position $$position " $(CHECK_BUILD)/capture_bad_$$case.log; \
	    grep "^CAPTURE chain $$chain " $(CHECK_BUILD)/capture_bad_$$case.log; \
	done

scan-capture-edited: $(CAPTURE_STITCH)
	$(call capture_reference,capture_bad_$(CAPTURE_CASE),$(CHECK_BUILD)/capture_bad_$(CAPTURE_CASE).v)
	$(call capture_simulation,capture_bad_$(CAPTURE_CASE),$(CHECK_BUILD)/capture_bad_$(CAPTURE_CASE).v)
