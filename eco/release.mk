# release 1.3: the 1.2 database with the metal-only change
# The hand-off views, the picture and the checks of the change reuse the
# release's rules with the stage and folders of the change.

ECO_STAGE := 14_spare_eco
ECO_HANDOFF := $(ECO_BUILD)/handoff
ECO_STAGE_PATH := ../$(notdir $(ECO_BUILD))/$(ECO_STAGE)
ECO_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))' 2>/dev/null)
ECO_OVERRIDES := HANDOFF_STAGE=$(ECO_STAGE_PATH) HANDOFF=$(ECO_HANDOFF)

.PHONY: eco1-handoff eco1-handoff-check eco1-equiv-final eco1-signoff

eco1-handoff: $(ECO_BUILD)/$(ECO_STAGE).odb
	$(MAKE) --no-print-directory gds views layout-picture $(ECO_OVERRIDES)

eco1-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(ECO_OVERRIDES) FLOW_BUILD=$(ECO_BUILD)

# the hand-off netlist of the change against the patched RTL
eco1-equiv-final: $(ECO_SRC)/done
	@test -n "$(ECO_RTL)" || { echo "eco1-equiv-final: eco/design.json lists no RTL files"; exit 1; }
	$(MAKE) --no-print-directory equiv-final $(ECO_OVERRIDES) EQUIV_BUILD=$(ECO_BUILD)/equiv EQUIV_RTL="$(ECO_RTL)"

eco1-signoff:
	signoff run $(ECO_CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/flrx_eco1 2>&1 | tee $(BUILD)/signoff_eco1.log

# the project's checks on the layout of the change and on the patched RTL
# The scan chains are those of release 1.2, so scan-shift runs once, on 1.2.
ECO_CHECK_VARS = CHECK_DIR=$(ECO_BUILD) CHECK_STAGE=$(ECO_STAGE) CHECK_BUILD=$(BUILD)/checks_eco1 \
    HANDOFF=$(ECO_HANDOFF) DESIGN_JSON=eco/design.json RTL_FILES="$(ECO_RTL)"
ECO_CHECKS := bench-four-state xcheck figures recovery-removal port-slack stopreset-clocks density

.PHONY: eco1-checks
eco1-checks: $(ECO_SRC)/done
	$(MAKE) --no-print-directory $(ECO_CHECKS) $(ECO_CHECK_VARS)
