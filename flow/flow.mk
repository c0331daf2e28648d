FLOW_BUILD := build/flrx
VIEW_BUILD := $(FLOW_BUILD)/views
OPENROAD ?= openroad

RTL_FILES := $(sort $(wildcard rtl/*.sv))
FLOW_COMMON := flow/settings.tcl flow/open.tcl
SRAM_MASTERS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
SRAM_VIEWS := $(foreach master,$(SRAM_MASTERS),$(VIEW_BUILD)/$(master)_TT_1p8V_25C.lib)

.PHONY: synth floorplan place modes cts-trial picture flow-ci check-floorplan check-floorplan-bad FORCE

# A stage reruns only when the content of its inputs changes. Each stage has a
# hash file that is rewritten only when the hash of its inputs differs.
$(FLOW_BUILD)/%.hash: FORCE
	@mkdir -p $(@D)
	@cat $(STAGE_INPUTS_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# The SRAM views limit address and mask slew to 0.04 ns, which no cell meets
# and which stops repair. The flow reads copies without that limit, and the
# constraints set the limit for every net instead.
$(VIEW_BUILD)/%_TT_1p8V_25C.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# synthesis
STAGE_INPUTS_synth = $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl flow/settings.tcl
$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.hash $(SRAM_VIEWS)
	$(SYNTH_RUN) $@ $(VIEW_BUILD) 2>&1 | tee $(FLOW_BUILD)/synth.log
synth: $(FLOW_BUILD)/synth.v

# layout stages
STAGES := 1_floorplan:floorplan:synth.v 2_macros:macros:1_floorplan.odb 3_pins:pins:2_macros.odb \
    4_pdn:pdn:3_pins.odb 5_scan_swap:scan_swap:4_pdn.odb 6_scan_stitch:scan_stitch:5_scan_swap.odb \
    8_place:place:6_scan_stitch.odb

define layout_stage
STAGE_INPUTS_$(1) = flow/$(2).tcl $(FLOW_COMMON) $(wildcard constraints/*.sdc)
$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).hash $(FLOW_BUILD)/$(3)
	$$(PNR_RUN) flow/$(2).tcl 2>&1 | tee $(FLOW_BUILD)/$(1).log
endef
$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))

STAGE_INPUTS_3_pins += flow/pin_table.csv
STAGE_INPUTS_8_place += flow/spares.tcl flow/spare_sites.py

floorplan: $(FLOW_BUILD)/4_pdn.odb
place: $(FLOW_BUILD)/8_place.odb

# trial clock tree
STAGE_INPUTS_cts_trial = flow/cts_trial.tcl $(FLOW_COMMON) $(wildcard constraints/*.sdc)
$(FLOW_BUILD)/cts_trial.rpt: $(FLOW_BUILD)/cts_trial.hash $(FLOW_BUILD)/8_place.odb
	$(PNR_RUN) flow/cts_trial.tcl 2>&1 | tee $(FLOW_BUILD)/cts_trial.log
cts-trial: $(FLOW_BUILD)/cts_trial.rpt

# every mode on the placement
$(FLOW_BUILD)/mode_%.log: $(FLOW_BUILD)/8_place.odb flow/check_mode.tcl constraints/%.sdc constraints/electrical.sdc
	FLOW_MODE=$* $(PNR_RUN) flow/check_mode.tcl > $@.new 2>&1 || (cat $@.new; exit 1)
	mv $@.new $@
modes: $(FLOW_BUILD)/mode_func.log $(FLOW_BUILD)/mode_shift.log $(FLOW_BUILD)/mode_capture.log

# picture of the placement
$(FLOW_BUILD)/8_place.png: $(FLOW_BUILD)/8_place.odb flow/picture.tcl flow/mark_spares.py
	PICTURE_DEF=$(FLOW_BUILD)/8_place.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init flow/picture.tcl 2>&1 | tee $(FLOW_BUILD)/picture.log
	$(PYTHON_EXE) flow/mark_spares.py $@ $(basename $@).spares.png $(basename $@).empty.png
picture: $(FLOW_BUILD)/8_place.png

# floorplan check
# FLOORPLAN_DIR and FLOORPLAN_STAGE name another layout, whose DEF is read,
# and FLOORPLAN_LOGS the folder of the logs.
FLOORPLAN_DIR ?= $(FLOW_BUILD)
FLOORPLAN_STAGE ?= 8_place
FLOORPLAN_LOGS ?= $(FLOORPLAN_DIR)
FLOORPLAN_DEF = $(FLOORPLAN_DIR)/$(FLOORPLAN_STAGE).def

check-floorplan: $(FLOORPLAN_DIR)/$(FLOORPLAN_STAGE).odb
	CHECK_DEF=$(FLOORPLAN_DEF) $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(FLOORPLAN_LOGS)/check_floorplan.log

# The check must fail on the placed design with one SRAM turned R90, a cell
# moved into the keep-out and a chain without its lockup latch, on the placed
# design with one spare cluster removed, and on the placed design with one
# spare gate removed and another left with an open input.
check-floorplan-bad: $(FLOORPLAN_DIR)/$(FLOORPLAN_STAGE).odb
	if CHECK_DEF=$(FLOORPLAN_DEF) CHECK_EDIT=tests/cases/floorplan_bad.tcl \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(FLOORPLAN_LOGS)/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed a bad floorplan"; exit 1; fi
	grep "^check_floorplan: FAIL" $(FLOORPLAN_LOGS)/check_floorplan_bad.log
	if CHECK_DEF=$(FLOORPLAN_DEF) CHECK_EDIT=tests/cases/floorplan_spare_removed.tcl \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(FLOORPLAN_LOGS)/check_floorplan_spare.log 2>&1; then \
	    echo "check_floorplan passed a floorplan without one spare cluster"; exit 1; fi
	grep "^floorplan_spare_removed:" $(FLOORPLAN_LOGS)/check_floorplan_spare.log
	grep "^check_floorplan: FAIL spares:" $(FLOORPLAN_LOGS)/check_floorplan_spare.log
	if CHECK_DEF=$(FLOORPLAN_DEF) CHECK_EDIT=tests/cases/floorplan_spare_cell_lost.tcl \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(FLOORPLAN_LOGS)/check_floorplan_spare_cell.log 2>&1; then \
	    echo "check_floorplan passed a spare cluster without one gate"; exit 1; fi
	grep "^floorplan_spare_cell_lost:" $(FLOORPLAN_LOGS)/check_floorplan_spare_cell.log
	grep "^check_floorplan: FAIL spares: .*spare_1_nand2/A is open.*cluster 0 lacks xor2" $(FLOORPLAN_LOGS)/check_floorplan_spare_cell.log

flow-ci: modes check-floorplan check-floorplan-bad
