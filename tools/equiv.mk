EQUIV_BUILD := $(FLOW_BUILD)/equiv
EQUIV_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
EQUIV_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_VIEWS)
EQUIV_REF_RUN = gatesyn ref --threads $(THREADS)
EQUIV_SCAN_OUTPUTS := scan_out
EQUIV_SWAP_NET := s_axil_awready

# Hints from the stages of synthesis cost time here, and stale ones cost more,
# so they are taken only when named (EQUIV_STAGES=build/flrx/stages).
EQUIV_STAGES ?=

.PHONY: equiv equiv-bad equiv-synth equiv-synth-bad

# placed netlist
$(EQUIV_BUILD)/flrx.v: $(FLOW_BUILD)/8_place.odb tools/equiv/netlist.tcl
	@mkdir -p $(@D)
	EQUIV_NETLIST=$@ $(PNR_RUN) tools/equiv/netlist.tcl > $(EQUIV_BUILD)/netlist.log 2>&1 || (tail -20 $(EQUIV_BUILD)/netlist.log; exit 1)

# The scan outputs are constant in the RTL and carry the chains in the
# netlist, so both sides are compared without them.
$(EQUIV_BUILD)/net.v: $(EQUIV_BUILD)/flrx.v tools/equiv/drop_ports.py
	python3 tools/equiv/drop_ports.py $< $@ $(EQUIV_SCAN_OUTPUTS)

# reference from the RTL
$(EQUIV_BUILD)/ref.v: $(EQUIV_RTL) design.json $(SRAM_VIEWS)
	@mkdir -p $(@D)
	@test -n "$(EQUIV_RTL)" || { echo "equiv: no RTL files listed in design.json"; exit 1; }
	$(EQUIV_REF_RUN) --top flrx $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	    $(foreach port,$(EQUIV_SCAN_OUTPUTS),--remove-port $(port)) \
	    --findings $(EQUIV_BUILD)/ref.findings -o $@ $(EQUIV_RTL) > $(EQUIV_BUILD)/ref.log 2>&1 || (tail -20 $(EQUIV_BUILD)/ref.log; exit 1)

# proof of the placed netlist
equiv: $(EQUIV_BUILD)/net.v $(EQUIV_BUILD)/ref.v
	EQUIV_RUN="$(EQUIV_RUN)" tools/equiv/run.sh $(EQUIV_BUILD)/netlist $< $(EQUIV_BUILD)/ref.v "$(EQUIV_STAGES)" $(EQUIV_LIBS)

# The check must prove a difference (exit 1) on the netlist with the gate
# behind s_axil_awready swapped. A pass or no answer fails this target.
equiv-bad: $(EQUIV_BUILD)/net.v $(EQUIV_BUILD)/ref.v
	python3 tools/equiv/swap_gate.py $< $(EQUIV_BUILD)/swapped.v '$(EQUIV_SWAP_NET)'
	status=0; EQUIV_RUN="$(EQUIV_RUN)" tools/equiv/run.sh $(EQUIV_BUILD)/swapped $(EQUIV_BUILD)/swapped.v $(EQUIV_BUILD)/ref.v \
	    "$(EQUIV_STAGES)" $(EQUIV_LIBS) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "equiv-bad: FAIL, the swapped gate was not found (exit $$status)"; exit 1; fi; \
	echo "equiv-bad: PASS, the swapped gate was found"

# The signed-off netlist (the hand-off view, after the tree, repair and ECO)
# is compared with the same reference, so that no compare point of it rests
# on simulation alone.
$(EQUIV_BUILD)/final.v: $(HANDOFF)/flrx.v tools/equiv/drop_ports.py
	@mkdir -p $(@D)
	python3 tools/equiv/drop_ports.py $< $@ $(EQUIV_SCAN_OUTPUTS)

.PHONY: equiv-final equiv-final-bad

equiv-final: $(EQUIV_BUILD)/final.v $(EQUIV_BUILD)/ref.v
	EQUIV_RUN="$(EQUIV_RUN)" tools/equiv/run.sh $(EQUIV_BUILD)/final $< $(EQUIV_BUILD)/ref.v "" $(EQUIV_LIBS)

equiv-final-bad: $(EQUIV_BUILD)/final.v $(EQUIV_BUILD)/ref.v
	python3 tools/equiv/swap_gate.py $< $(EQUIV_BUILD)/final_swapped.v '$(EQUIV_SWAP_NET)'
	status=0; EQUIV_RUN="$(EQUIV_RUN)" tools/equiv/run.sh $(EQUIV_BUILD)/final_swapped $(EQUIV_BUILD)/final_swapped.v \
	    $(EQUIV_BUILD)/ref.v "" $(EQUIV_LIBS) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "equiv-final-bad: FAIL, the swapped gate was not found (exit $$status)"; exit 1; fi; \
	echo "equiv-final-bad: PASS, the swapped gate was found"

# The synthesized netlist (files.synth of the sign-off) against the RTL: the
# first link of the chain by which the hand-off netlist is proved equal to
# the RTL. The sign-off's equiv check is the second link, which proves the
# hand-off netlist equal to this netlist and fails on any undecided point.
$(EQUIV_BUILD)/synth.v: $(FLOW_BUILD)/synth.v tools/equiv/drop_ports.py
	@mkdir -p $(@D)
	python3 tools/equiv/drop_ports.py $< $@ $(EQUIV_SCAN_OUTPUTS)

equiv-synth: $(EQUIV_BUILD)/synth.v $(EQUIV_BUILD)/ref.v
	EQUIV_RUN="$(EQUIV_RUN)" tools/equiv/run.sh $(EQUIV_BUILD)/synth $< $(EQUIV_BUILD)/ref.v "" $(EQUIV_LIBS)

# The link must prove a difference (exit 1) on the synthesized netlist with
# the gate behind s_axil_awready swapped. A pass or no answer fails.
equiv-synth-bad: $(EQUIV_BUILD)/synth.v $(EQUIV_BUILD)/ref.v
	python3 tools/equiv/swap_gate.py $< $(EQUIV_BUILD)/synth_swapped.v '$(EQUIV_SWAP_NET)'
	status=0; EQUIV_RUN="$(EQUIV_RUN)" tools/equiv/run.sh $(EQUIV_BUILD)/synth_swapped $(EQUIV_BUILD)/synth_swapped.v \
	    $(EQUIV_BUILD)/ref.v "" $(EQUIV_LIBS) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "equiv-synth-bad: FAIL, the swapped gate was not found (exit $$status)"; exit 1; fi; \
	echo "equiv-synth-bad: PASS, the swapped gate was found"
