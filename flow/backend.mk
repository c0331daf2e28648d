PYTHON_EXE ?= python3
BACKEND_COMMON := flow/backend.tcl tools/backend_hooks.tcl $(FLOW_COMMON) $(wildcard constraints/*.sdc)
HANDOFF := $(FLOW_BUILD)/handoff
HANDOFF_STAGE := 13_eco

.PHONY: cts grt route finish eco gds views layout-picture handoff-check handoff-check-bad pin-map

# SRAM LEFs for sign-off
# The kit's SRAM LEFs have no antenna values. These copies give every input
# pin a gate area, as the router's run-time copy in the database has.
SRAM_ANTENNA_LEFS := $(foreach master,$(SRAM_MASTERS),$(VIEW_BUILD)/$(master).antenna.lef)
$(VIEW_BUILD)/%.antenna.lef: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/%.lef
	@mkdir -p $(@D)
	awk '/^ *PIN /{pin=1} /DIRECTION INPUT/{print; if (pin) print "    ANTENNAGATEAREA 0.06 ;"; next} /^ *END /{pin=0} {print}' $< > $@

# clock trees
STAGE_INPUTS_9_cts = flow/cts.tcl flow/cts_shift.tcl flow/clock_trunk.tcl flow/clock_gates.tcl $(BACKEND_COMMON)
$(FLOW_BUILD)/9_cts.odb: $(FLOW_BUILD)/9_cts.hash $(FLOW_BUILD)/8_place.odb
	$(PNR_RUN) flow/cts.tcl 2>&1 | tee $(FLOW_BUILD)/9_cts.log
	$(PNR_RUN) flow/cts_shift.tcl 2>&1 | tee $(FLOW_BUILD)/9_cts_shift.log
cts: $(FLOW_BUILD)/9_cts.odb

# global and detailed routes
STAGE_INPUTS_10_grt = flow/route.tcl $(BACKEND_COMMON)
$(FLOW_BUILD)/10_grt.odb: $(FLOW_BUILD)/10_grt.hash $(FLOW_BUILD)/9_cts.odb
	ROUTE_STAGE=grt $(PNR_RUN) flow/route.tcl 2>&1 | tee $(FLOW_BUILD)/10_grt.log
grt: $(FLOW_BUILD)/10_grt.odb

STAGE_INPUTS_11_route = flow/route.tcl $(BACKEND_COMMON)
$(FLOW_BUILD)/11_route.odb: $(FLOW_BUILD)/11_route.hash $(FLOW_BUILD)/10_grt.odb
	ROUTE_STAGE=route $(PNR_RUN) flow/route.tcl 2>&1 | tee $(FLOW_BUILD)/11_route.log
route: $(FLOW_BUILD)/11_route.odb

# fill, checks and timing on extracted wires
STAGE_INPUTS_12_finish = flow/finish.tcl flow/report.tcl $(BACKEND_COMMON)
$(FLOW_BUILD)/12_finish.odb: $(FLOW_BUILD)/12_finish.hash $(FLOW_BUILD)/11_route.odb
	$(PNR_RUN) flow/finish.tcl 2>&1 | tee $(FLOW_BUILD)/12_finish.log
	REPORT_STAGE=12_finish REPORT_MODE=shift $(PNR_RUN) flow/report.tcl 2>&1 | tee $(FLOW_BUILD)/12_finish.shift.log
finish: $(FLOW_BUILD)/12_finish.odb

# repair on the routed database
STAGE_INPUTS_13_eco = flow/eco.tcl flow/report.tcl $(BACKEND_COMMON)
$(FLOW_BUILD)/13_eco.odb: $(FLOW_BUILD)/13_eco.hash $(FLOW_BUILD)/12_finish.odb
	ECO_MODE=func $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(FLOW_BUILD)/13_eco.log
	ECO_MODE=shift $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(FLOW_BUILD)/13_eco_shift.log
	ECO_MODE=capture $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(FLOW_BUILD)/13_eco_capture.log
	REPORT_STAGE=13_eco REPORT_MODE=func $(PNR_RUN) flow/report.tcl 2>&1 | tee $(FLOW_BUILD)/13_eco.func.log
	REPORT_STAGE=13_eco REPORT_MODE=shift $(PNR_RUN) flow/report.tcl 2>&1 | tee $(FLOW_BUILD)/13_eco.shift.log
	REPORT_STAGE=13_eco REPORT_MODE=capture $(PNR_RUN) flow/report.tcl 2>&1 | tee $(FLOW_BUILD)/13_eco.capture.log
eco: $(FLOW_BUILD)/13_eco.odb

# gds
$(HANDOFF)/flrx.gds: $(FLOW_BUILD)/$(HANDOFF_STAGE).odb flow/gds.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/gds.py $(FLOW_BUILD)/$(HANDOFF_STAGE).def $@ flrx 2>&1 | tee $(FLOW_BUILD)/gds.log
gds: $(HANDOFF)/flrx.gds

# hand-off views, each written in a session of its own
VIEW_RUN = VIEW_STAGE=$(HANDOFF_STAGE) VIEW_DIR=$(HANDOFF) $(PNR_RUN) flow/views.tcl
VIEW_INPUTS = $(FLOW_BUILD)/$(HANDOFF_STAGE).odb flow/views.tcl $(BACKEND_COMMON)
$(HANDOFF)/flrx.lef $(HANDOFF)/flrx.v $(HANDOFF)/flrx.pg.v &: $(VIEW_INPUTS)
	VIEW_KIND=abstract $(VIEW_RUN) 2>&1 | tee $(FLOW_BUILD)/views_abstract.log
$(HANDOFF)/flrx_%.lib $(HANDOFF)/flrx.%.spef &: $(VIEW_INPUTS)
	CORE_PERIOD_NS=12.0 VIEW_KIND=timing VIEW_CORNER=$* $(VIEW_RUN) 2>&1 | tee $(FLOW_BUILD)/views_timing_$*.log
$(HANDOFF)/flrx_100mhz_%.lib: $(VIEW_INPUTS) $(HANDOFF)/flrx.%.spef
	CORE_PERIOD_NS=10.0 VIEW_GRADE=100mhz VIEW_KIND=timing VIEW_CORNER=$* $(VIEW_RUN) 2>&1 | tee $(FLOW_BUILD)/views_timing_100mhz_$*.log
# The func constraints are written for each grade: flrx.func.sdc at 83.3 MHz
# and flrx_100mhz.func.sdc at 100 MHz. The test modes serve both grades.
$(HANDOFF)/flrx.func.sdc: $(VIEW_INPUTS) $(HANDOFF)/flrx.slow.spef
	CORE_PERIOD_NS=12.0 VIEW_KIND=sdc VIEW_MODE=func VIEW_SDC=flrx.func.sdc $(VIEW_RUN) 2>&1 | tee $(FLOW_BUILD)/views_sdc_func.log
$(HANDOFF)/flrx_100mhz.func.sdc: $(VIEW_INPUTS) $(HANDOFF)/flrx.slow.spef
	CORE_PERIOD_NS=10.0 VIEW_KIND=sdc VIEW_MODE=func VIEW_SDC=flrx_100mhz.func.sdc $(VIEW_RUN) 2>&1 | tee $(FLOW_BUILD)/views_sdc_func_100mhz.log
$(HANDOFF)/flrx.shift.sdc $(HANDOFF)/flrx.capture.sdc: $(HANDOFF)/flrx.%.sdc: $(VIEW_INPUTS) $(HANDOFF)/flrx.slow.spef
	VIEW_KIND=sdc VIEW_MODE=$* VIEW_SDC=flrx.$*.sdc $(VIEW_RUN) 2>&1 | tee $(FLOW_BUILD)/views_sdc_$*.log

VIEWS := $(addprefix $(HANDOFF)/,flrx.lef flrx.v flrx.pg.v flrx.func.sdc flrx_100mhz.func.sdc flrx.shift.sdc flrx.capture.sdc \
    flrx_slow.lib flrx_fast.lib flrx_100mhz_slow.lib flrx_100mhz_fast.lib flrx.slow.spef flrx.fast.spef)
views: $(VIEWS) $(SRAM_ANTENNA_LEFS)

# hand-off check
# The constraints are also read by OpenSTA with the kit's own views and the
# hand-off netlist, which fails on any command or object it cannot resolve.
STA ?= sta
HANDOFF_CHECK = $(PYTHON_EXE) scripts/check_handoff.py
handoff-check:
	@mkdir -p $(FLOW_BUILD)
	$(HANDOFF_CHECK) --pin-map doc/integration_pins.rst --pin-table flow/pin_table.csv $(HANDOFF) 2>&1 \
	    | tee $(FLOW_BUILD)/handoff_check.log
	for sdc in flrx.func.sdc flrx_100mhz.func.sdc flrx.shift.sdc flrx.capture.sdc; do \
	    log=$(FLOW_BUILD)/handoff_sdc_$${sdc%.sdc}.log; \
	    HANDOFF_DIR=$(HANDOFF) HANDOFF_SDC=$$sdc $(STA) -no_init -exit scripts/read_handoff_sdc.tcl > $$log 2>&1 \
	        || { tail -20 $$log; exit 1; }; \
	    if grep "^Warning\|^Error" $$log; then exit 1; fi; \
	    grep "^read_handoff_sdc: PASS" $$log; \
	done

# The check must fail on tests/cases/handoff_bad, a view folder with the GDS
# and the fast Liberty missing, a port missing from the LEF and from the slow
# Liberty, a pin moved in the LEF against the folder's own pin table, the
# keep-out obstructed and constraints that source a file and call the helper.
# The shift constraints get a line naming this checkout's path here, so that
# no such path is committed. Every fault must be reported, and OpenSTA must
# refuse the func constraints.
HANDOFF_BAD := $(FLOW_BUILD)/handoff_bad
handoff-check-bad:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	cp tests/cases/handoff_bad/* $(HANDOFF_BAD)/
	echo "# written from $(abspath constraints/shift.sdc)" >> $(HANDOFF_BAD)/flrx.shift.sdc
	if $(HANDOFF_CHECK) --pin-table tests/cases/handoff_bad/pin_table.csv $(HANDOFF_BAD) > $(HANDOFF_BAD).log 2>&1; then \
	    cat $(HANDOFF_BAD).log; echo "check_handoff passed a bad view folder"; exit 1; fi
	grep "^check_handoff: FAIL" $(HANDOFF_BAD).log
	for item in view/flrx.gds view/flrx_fast.lib lef_pins keepout_lef liberty_pins/flrx_slow.lib \
	    standalone/flrx.func.sdc standalone/flrx.shift.sdc; do \
	    grep -q "^check_handoff: FAIL $$item:" $(HANDOFF_BAD).log || { echo "check_handoff missed $$item"; exit 1; }; \
	done
	grep -q "^check_handoff: FAIL pin_table: .*moved or reshaped (core_rst_n" $(HANDOFF_BAD).log \
	    || { echo "check_handoff missed the moved pin core_rst_n"; exit 1; }
	if HANDOFF_DIR=$(HANDOFF_BAD) HANDOFF_SDC=flrx.func.sdc $(STA) -no_init -exit scripts/read_handoff_sdc.tcl \
	    > $(HANDOFF_BAD)_sdc.log 2>&1; then echo "read_handoff_sdc read bad constraints"; exit 1; fi
	grep "^read_handoff_sdc: FAIL flrx.func.sdc" $(HANDOFF_BAD)_sdc.log

# pin map of the abstract for the integration notes
pin-map: $(HANDOFF)/flrx.lef
	$(PYTHON_EXE) scripts/pin_map.py $< doc/integration_pins.rst

# picture of the final layout
$(FLOW_BUILD)/$(HANDOFF_STAGE).png: $(FLOW_BUILD)/$(HANDOFF_STAGE).odb flow/picture.tcl flow/mark_spares.py
	rm -f $(basename $@).used.png
	PICTURE_DEF=$(FLOW_BUILD)/$(HANDOFF_STAGE).def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init flow/picture.tcl 2>&1 | tee $(basename $@).picture.log
	PICTURE_DEF=$(FLOW_BUILD)/$(HANDOFF_STAGE).def PICTURE_FILE=$@ PICTURE_GATES=$(basename $@).gates.png \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/picture.tcl 2>&1 | tee $(basename $@).gates.log
	$(PYTHON_EXE) flow/mark_spares.py $@ $(basename $@).spares.png $(basename $@).empty.png \
	    $$(test -f $(basename $@).used.png && echo $(basename $@).used.png) \
	    --gates $(basename $@).gates.png $(basename $@).gates.empty.png
layout-picture: $(FLOW_BUILD)/$(HANDOFF_STAGE).png
