PYTHON_EXE ?= python3
BACKEND_COMMON := flow/backend.tcl tools/backend_hooks.tcl $(FLOW_COMMON) $(wildcard constraints/*.sdc)
HANDOFF := $(FLOW_BUILD)/handoff
HANDOFF_STAGE := 13_eco

.PHONY: cts grt route finish eco gds views layout-picture

# SRAM LEFs for sign-off
# The kit's SRAM LEFs have no antenna values. These copies give every input
# pin a gate area, as the router's run-time copy in the database has.
SRAM_ANTENNA_LEFS := $(foreach master,$(SRAM_MASTERS),$(VIEW_BUILD)/$(master).antenna.lef)
$(VIEW_BUILD)/%.antenna.lef: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/%.lef
	@mkdir -p $(@D)
	awk '/^ *PIN /{pin=1} /DIRECTION INPUT/{print; if (pin) print "    ANTENNAGATEAREA 0.06 ;"; next} /^ *END /{pin=0} {print}' $< > $@

# clock trees
STAGE_INPUTS_9_cts = flow/cts.tcl flow/cts_shift.tcl flow/clock_trunk.tcl $(BACKEND_COMMON)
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
	REPORT_STAGE=13_eco REPORT_MODE=func $(PNR_RUN) flow/report.tcl 2>&1 | tee $(FLOW_BUILD)/13_eco.func.log
	REPORT_STAGE=13_eco REPORT_MODE=shift $(PNR_RUN) flow/report.tcl 2>&1 | tee $(FLOW_BUILD)/13_eco.shift.log
eco: $(FLOW_BUILD)/13_eco.odb

# gds
$(HANDOFF)/flrx.gds: $(FLOW_BUILD)/$(HANDOFF_STAGE).odb flow/gds.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/gds.py $(FLOW_BUILD)/$(HANDOFF_STAGE).def $@ flrx 2>&1 | tee $(FLOW_BUILD)/gds.log
gds: $(HANDOFF)/flrx.gds

# hand-off views, each written in a session of its own
VIEW_RUN = VIEW_STAGE=$(HANDOFF_STAGE) $(PNR_RUN) flow/views.tcl
VIEW_INPUTS = $(FLOW_BUILD)/$(HANDOFF_STAGE).odb flow/views.tcl $(BACKEND_COMMON)
$(VIEW_BUILD)/flrx.lef $(VIEW_BUILD)/flrx.v &: $(VIEW_INPUTS)
	VIEW_KIND=abstract $(VIEW_RUN) 2>&1 | tee $(FLOW_BUILD)/views_abstract.log
$(VIEW_BUILD)/flrx.%.sdc: $(VIEW_INPUTS)
	VIEW_KIND=sdc VIEW_MODE=$* $(VIEW_RUN) 2>&1 | tee $(FLOW_BUILD)/views_sdc_$*.log
$(VIEW_BUILD)/flrx_%.lib $(VIEW_BUILD)/flrx.%.spef &: $(VIEW_INPUTS)
	VIEW_KIND=timing VIEW_CORNER=$* $(VIEW_RUN) 2>&1 | tee $(FLOW_BUILD)/views_timing_$*.log

VIEWS := $(VIEW_BUILD)/flrx.lef $(VIEW_BUILD)/flrx.v $(VIEW_BUILD)/flrx.func.sdc $(VIEW_BUILD)/flrx.shift.sdc \
    $(VIEW_BUILD)/flrx_slow.lib $(VIEW_BUILD)/flrx_fast.lib $(VIEW_BUILD)/flrx.slow.spef $(VIEW_BUILD)/flrx.fast.spef
views: $(VIEWS) $(SRAM_ANTENNA_LEFS)
	@mkdir -p $(HANDOFF)
	cp $(VIEWS) $(HANDOFF)/

# picture of the final layout
$(FLOW_BUILD)/$(HANDOFF_STAGE).png: $(FLOW_BUILD)/$(HANDOFF_STAGE).odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_BUILD)/$(HANDOFF_STAGE).def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init flow/picture.tcl 2>&1 | tee $(FLOW_BUILD)/picture_final.log
layout-picture: $(FLOW_BUILD)/$(HANDOFF_STAGE).png
