# metal-only change on the routed 1.2 database

ECO_BUILD := build/flrx_eco1
ECO_SRC := $(ECO_BUILD)/src
ECO_CONFIG := signoff/flrx_eco1.toml
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

.PHONY: eco1-src eco1-synth

# patched sources
# The released RTL and bench are copied into the build folder and patched
# there, so that rtl/ and tb/ still build release 1.2.
$(ECO_BUILD)/src.hash: FORCE
	@mkdir -p $(@D)
	@cat $(ECO_PATCHES) $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/models/*.sv)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO_SRC)/done: $(ECO_BUILD)/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	ln -s $(CURDIR)/flow $(CURDIR)/constraints $(CURDIR)/tools $(ECO_SRC)/
	touch $@
eco1-src: $(ECO_SRC)/done

# synthesis of the patched RTL, with the release's script and settings
STAGE_INPUTS_eco1_synth = $(ECO_BUILD)/src.hash $(wildcard constraints/*.sdc) tools/synth.tcl flow/settings.tcl
$(ECO_BUILD)/synth.hash: $(ECO_BUILD)/src.hash FORCE
	@mkdir -p $(@D)
	@cat $(STAGE_INPUTS_eco1_synth) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.hash $(ECO_SRC)/done $(SRAM_VIEWS)
	cd $(ECO_SRC) && $(SYNTH_RUN) $(CURDIR)/$@ $(CURDIR)/$(VIEW_BUILD) 2>&1 | tee $(CURDIR)/$(ECO_BUILD)/synth.log
eco1-synth: $(ECO_BUILD)/synth.v

# changed logic
# The routed netlist is read as the released layout wrote it, never rebuilt.
ECO_PATCH_RUN = OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3 eco/find_patch.py \
    --patched $(ECO_BUILD)/synth.v --routed $(FLOW_BUILD)/13_eco.v --held-def $(FLOW_BUILD)/13_eco.def

.PHONY: eco1-patch eco1-patch-bad

$(ECO_BUILD)/patch.json: $(ECO_BUILD)/synth.v $(FLOW_BUILD)/13_eco.v $(FLOW_BUILD)/13_eco.def eco/find_patch.py
	$(ECO_PATCH_RUN) --work $(ECO_BUILD)/patch --out $@ 2>&1 | tee $(ECO_BUILD)/patch.log
eco1-patch: $(ECO_BUILD)/patch.json

# One gate of the mapped patch is swapped for another function. The target
# passes only when the patch check then fails with its own exit status (3),
# so that a crash or a missing input does not count as the expected failure.
eco1-patch-bad: $(ECO_BUILD)/synth.v $(FLOW_BUILD)/13_eco.v eco/find_patch.py
	status=0; $(ECO_PATCH_RUN) --inject-fault --work $(ECO_BUILD)/patch_bad --out $(ECO_BUILD)/patch_bad.json \
	    > $(ECO_BUILD)/patch_bad.log 2>&1 || status=$$?; \
	    grep -E '^fault|^check on|^  .*differs|^proof' $(ECO_BUILD)/patch_bad.log || true; \
	    if [ $$status -eq 3 ]; then echo "eco1-patch-bad: the patch check failed on the faulted gate"; \
	    else echo "eco1-patch-bad: exit status $$status, not the patch check's failure"; exit 1; fi

# spare cell change
# The patch is carried onto free spare cells of the routed 1.2 database. A new
# register joins only clock and reset nets that are wired no higher than met3,
# so that met4 and via3 stay as released. A touched net whose estimated slew
# is over the target gets repeaters made of free spare buffers or inverter
# pairs. The changed nets are routed in a scratch layout read from the DEF, in
# which every other net is held as special wiring, and their wiring is spliced
# into the patched DEF, from which the stage's database is read. A spare at
# whose pins the route cannot be closed is avoided and the spares are chosen
# again. The released database is read, never rebuilt, so it is checked
# against its signed-off DEF rather than made a prerequisite.
SPARE_STAGE := 14_spare_eco
SPARE_BASE := $(ECO_BUILD)/$(SPARE_STAGE)
SPARE_PATCH ?= $(ECO_BUILD)/patch.json
SPARE_RELEASED := $(FLOW_BUILD)/13_eco
SPARE_RELEASED_SHA256 := 2a6dc5ba09d9fb9f70cfe25df9adb950fe9aa36a738a5c32a238c0053b29f720
SPARE_TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
SPARE_SCRIPTS := tools/eco_hooks.tcl eco/spare_eco.tcl eco/spare_patch.py eco/splice_def.py eco/fill_rules.py
SPARE_RUN = SPARE_ECO_DIR=$(ECO_BUILD) SPARE_ECO_PATCH=$(SPARE_PATCH) $(PNR_RUN) eco/spare_eco.tcl
SPARE_CHECKS := $(ECO_BUILD)/spare_checks

.PHONY: eco1-layout eco1-layout-bad

$(SPARE_BASE).odb: $(SPARE_PATCH) $(SPARE_SCRIPTS) $(BACKEND_COMMON)
	@mkdir -p $(@D)
	test -f $(SPARE_RELEASED).odb
	echo "$(SPARE_RELEASED_SHA256)  $(SPARE_RELEASED).def" | sha256sum --check --quiet
	rm -f $@ $(SPARE_BASE).summary $(SPARE_BASE).avoid $(SPARE_BASE).patch.log $(SPARE_BASE).route.log
	for attempt in 1 2 3 4; do \
	    SPARE_ECO_STEP=patch $(SPARE_RUN) 2>&1 | tee -a $(SPARE_BASE).patch.log; \
	    if SPARE_ECO_STEP=route $(SPARE_RUN) 2>&1 | tee -a $(SPARE_BASE).route.log; then break; fi; \
	    grep -q "spare_eco: route knots at" $(SPARE_BASE).route.log || exit 1; \
	    test $$attempt -lt 4 || exit 1; \
	done
	$(PYTHON_EXE) eco/splice_def.py $(SPARE_BASE).patched.def $(SPARE_BASE).scratch.def $(SPARE_BASE).nets \
	    $(SPARE_BASE).spliced.def 2>&1 | tee -a $(SPARE_BASE).route.log
	SPARE_ECO_STEP=finish $(SPARE_RUN) 2>&1 | tee $(SPARE_BASE).log || { rm -f $@; exit 1; }

# timing as the release reports it, the comparison with the released DEF,
# the release's clock figures and the summary
eco1-layout: $(SPARE_BASE).odb eco/compare_layers.py eco/spare_eco_summary.py
	rm -f $(SPARE_BASE).summary
	SPARE_ECO_STEP=report SPARE_ECO_MODE=func $(SPARE_RUN) 2>&1 | tee $(SPARE_BASE).func.log
	SPARE_ECO_STEP=report SPARE_ECO_MODE=shift $(SPARE_RUN) 2>&1 | tee $(SPARE_BASE).shift.log
	$(PYTHON_EXE) eco/compare_layers.py $(SPARE_RELEASED).def $(SPARE_BASE).def $(SPARE_BASE).nets $(SPARE_TECH_LEF) \
	    $(SPARE_BASE).layers.rpt || true
	$(MAKE) --no-print-directory figures CHECK_DIR=$(ECO_BUILD) CHECK_STAGE=$(SPARE_STAGE) CHECK_BUILD=$(SPARE_CHECKS) \
	    > $(SPARE_CHECKS).log 2>&1 || true
	$(PYTHON_EXE) eco/spare_eco_summary.py --dir $(ECO_BUILD) --stage $(SPARE_STAGE) --released $(SPARE_RELEASED) \
	    --figures $(foreach mode,func shift,$(foreach corner,ss ff,$(SPARE_CHECKS)/figures_$(mode)_$(corner).txt)) \
	    --out $(SPARE_BASE).summary

# The checks of the stage must fail on bad inputs made from its own results:
# the comparison on its DEF with a met5 and a met4 fill moved and an untouched
# net rerouted, the splice on a scratch route whose first changed net lost a
# pin, the patch reader on a patch that takes SCD off the tie net, the cell
# check of the patch step on a spare buffer moved by a site and on one given
# a stronger master, and the summary on figures with one failed.
SPARE_BAD := $(ECO_BUILD)/spare_bad
SPARE_UNTOUCHED := _00001_
eco1-layout-bad: $(SPARE_BASE).odb
	rm -rf $(SPARE_BAD)
	mkdir -p $(SPARE_BAD)
	! grep -qx '$(SPARE_UNTOUCHED)' $(SPARE_BASE).nets
	awk '/^    - LAYER met5 RECT/ && !fill { sub(/\( [0-9]+ /, "( 1000 "); fill = 1 } \
	    /^FILLS/ { fills = 1 } fills && /^    - LAYER met4 RECT/ && !kept { sub(/\( [0-9]+ /, "( 1000 "); kept = 1 } \
	    $$2 == "$(SPARE_UNTOUCHED)" { net = 1 } net && /ROUTED met/ { sub(/\( [0-9]+ /, "( 1 "); net = 0 } { print }' \
	    $(SPARE_BASE).def > $(SPARE_BAD)/moved.def
	if $(PYTHON_EXE) eco/compare_layers.py $(SPARE_RELEASED).def $(SPARE_BAD)/moved.def $(SPARE_BASE).nets $(SPARE_TECH_LEF) \
	    $(SPARE_BAD)/layers.rpt > $(SPARE_BAD)/compare.log 2>&1; then echo "compare_layers passed a moved met5 fill"; exit 1; fi
	grep "^FAIL held layer met5 changed" $(SPARE_BAD)/layers.rpt
	grep "^FAIL kept layer met4 changed" $(SPARE_BAD)/layers.rpt
	grep "^FAIL net $(SPARE_UNTOUCHED) differs but was not touched" $(SPARE_BAD)/layers.rpt
	first=$$(head -1 $(SPARE_BASE).nets); \
	awk -v name="$$first" '$$1 == "-" && $$2 == name { sub(/\( [^)]* \) /, "") } { print }' \
	    $(SPARE_BASE).scratch.def > $(SPARE_BAD)/scratch.def; \
	if $(PYTHON_EXE) eco/splice_def.py $(SPARE_BASE).patched.def $(SPARE_BAD)/scratch.def $(SPARE_BASE).nets \
	    $(SPARE_BAD)/spliced.def > $(SPARE_BAD)/splice.log 2>&1; then echo "splice_def passed a net that lost a pin"; exit 1; fi; \
	grep "is connected differently in the scratch route" $(SPARE_BAD)/splice.log
	sed '0,/"SCD": "tie_lo"/s//"SCD": "net:scan_taken"/' $(SPARE_PATCH) > $(SPARE_BAD)/patch.json
	if $(PYTHON_EXE) eco/spare_patch.py $(SPARE_BAD)/patch.json > /dev/null 2> $(SPARE_BAD)/patch.log; then \
	    echo "spare_patch passed a flop taken into the scan chain"; exit 1; fi
	grep "SCD must stay tied low" $(SPARE_BAD)/patch.log
	for fault in move resize; do \
	    mkdir -p $(SPARE_BAD)/$$fault; \
	    if SPARE_ECO_STEP=patch SPARE_ECO_BAD=$$fault SPARE_ECO_DIR=$(SPARE_BAD)/$$fault SPARE_ECO_PATCH=$(SPARE_PATCH) \
	        $(PNR_RUN) eco/spare_eco.tcl > $(SPARE_BAD)/$$fault.log 2>&1; then \
	        echo "the patch step passed a spare buffer changed by $$fault"; exit 1; fi; \
	    grep "spare_eco: instance spare_0_buf1 differs from the release" $(SPARE_BAD)/$$fault.log || exit 1; \
	done
	for file in $(SPARE_CHECKS)/figures_*.txt; do \
	    sed '0,/ pass$$/s// FAIL/' $$file > $(SPARE_BAD)/$$(basename $$file); done
	if $(PYTHON_EXE) eco/spare_eco_summary.py --dir $(ECO_BUILD) --stage $(SPARE_STAGE) --released $(SPARE_RELEASED) \
	    --figures $(SPARE_BAD)/figures_*.txt --out $(SPARE_BAD)/summary > $(SPARE_BAD)/summary.log 2>&1; then \
	    echo "spare_eco_summary passed a failed figure"; exit 1; fi
	grep -m 1 "FAIL figures:" $(SPARE_BAD)/summary
