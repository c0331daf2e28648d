CHECK_BUILD ?= $(BUILD)/checks
CHECK_TIMEOUT ?= 1800
CHECK_DIR ?= $(FLOW_BUILD)
CHECK_STAGES := 9_cts 12_finish 13_eco 14_spare_eco
CHECK_STAGE ?= $(or $(basename $(notdir $(lastword $(wildcard $(CHECK_STAGES:%=$(CHECK_DIR)/%.odb))))),9_cts)
SCAN_STAGE ?= 6_scan_stitch

.PHONY: checks checks-bad density density-bad density-edited bench-four-state bench-four-state-bad xcheck xcheck-bad scan-shift scan-shift-bad figures figures-bad \
    recovery-removal recovery-removal-bad recovery-removal-report layout-commit recovery-removal-commit recovery-removal-commit-bad

checks: bench-four-state xcheck scan-shift scan-capture figures capture-report recovery-removal port-slack stopreset-clocks density area
checks-bad: bench-four-state-bad xcheck-bad scan-shift-bad scan-capture-bad figures-bad capture-report-bad recovery-removal-bad recovery-removal-commit-bad port-slack-bad stopreset-clocks-bad density-bad area-bad

# every run of the top-level testbench in the four-state simulator
# The runs are those that sign-off gives the two-state build, plus pair, each at the core_clk
# period of both grades, 12 ns and 10 ns.
DESIGN_JSON ?= design.json
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))') +test=pair
BENCH_PERIODS := 12 10
comma := ,
FOUR_STATE_RUN = timeout $(CHECK_TIMEOUT) $(SIM_RUN) -f tests/xcheck/files.f $(1) $(filter-out tb/models/% %/tb/models/%,$(BENCH_FILES)) \
    $(SIM_TOP) flrx_tb $(2)

define four_state_bench
	@test -n "$(SIM_RUN)" -a -n "$(SIM_TOP)" || { echo "four-state bench: the simulator is not defined"; exit 1; }
	@test -n "$(BENCH_FILES)" || { echo "four-state bench: design.json lists no bench files"; exit 1; }
	rm -rf $(CHECK_BUILD)/$(1)
	mkdir -p $(CHECK_BUILD)/$(1)
	verdict=0; \
	for period in $(BENCH_PERIODS); do \
	for run in $(3); do \
	    log=$(CHECK_BUILD)/$(1)/$$(echo $$run | tr -c 'a-z0-9_\n' '_')_$${period}ns.log; \
	    status=0; \
	    $(call FOUR_STATE_RUN,$(2),$${run//$(comma)/ } +period_ns=$$period) > $$log 2>&1 || status=$$?; \
	    last=$$(grep '^BENCH ' $$log | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "four-state bench: $$run at $$period ns passed"; \
	    else \
	        echo "four-state bench: $$run at $$period ns failed (exit $$status): $$last"; verdict=1; \
	    fi; \
	done; \
	done; \
	exit $$verdict
endef

bench-four-state:
	$(call four_state_bench,four_state,$(RTL_FILES),$(BENCH_RUNS))

# The runs must fail on the RTL with the reset of the event bits removed.
bench-four-state-bad:
	rm -rf $(CHECK_BUILD)/four_state_bad_rtl
	mkdir -p $(CHECK_BUILD)/four_state_bad_rtl
	cp -rL rtl $(CHECK_BUILD)/four_state_bad_rtl/
	patch -d $(CHECK_BUILD)/four_state_bad_rtl -p1 --batch --no-backup-if-mismatch < tests/cases/xcheck_lost_reset.patch
	if $(MAKE) --no-print-directory bench-four-state-edited; then echo "four-state bench: passed an RTL with a lost reset"; exit 1; fi
	@echo "four-state bench: fails on the RTL with a lost reset, as expected"

bench-four-state-edited:
	$(call four_state_bench,four_state_bad,$(CHECK_BUILD)/four_state_bad_rtl/rtl/*.sv,+test=registers)

# four-state reset check of the RTL
XCHECK_BENCH := tests/xcheck/xcheck_tb.sv
XCHECK_RUN = timeout $(CHECK_TIMEOUT) $(SIM_RUN) -f tests/xcheck/files.f $(1) $(XCHECK_BENCH) $(SIM_TOP) xcheck_tb

xcheck:
	@test -n "$(SIM_RUN)" -a -n "$(SIM_TOP)" || { echo "xcheck: the simulator is not defined"; exit 1; }
	mkdir -p $(CHECK_BUILD)
	$(call XCHECK_RUN,$(RTL_FILES)) > $(CHECK_BUILD)/xcheck.log 2>&1 || { grep XCHECK $(CHECK_BUILD)/xcheck.log; exit 1; }
	grep XCHECK $(CHECK_BUILD)/xcheck.log
	test "$$(grep '^XCHECK' $(CHECK_BUILD)/xcheck.log | tail -1)" = "XCHECK PASS"

# The check must fail on the RTL with the reset of the event bits removed.
xcheck-bad:
	rm -rf $(CHECK_BUILD)/xcheck_bad
	mkdir -p $(CHECK_BUILD)/xcheck_bad
	cp -rL rtl $(CHECK_BUILD)/xcheck_bad/
	patch -d $(CHECK_BUILD)/xcheck_bad -p1 --batch --no-backup-if-mismatch < tests/cases/xcheck_lost_reset.patch
	if $(call XCHECK_RUN,$(CHECK_BUILD)/xcheck_bad/rtl/*.sv) > $(CHECK_BUILD)/xcheck_bad.log 2>&1; then \
	    echo "xcheck passed an RTL with a lost reset"; exit 1; fi
	grep -m 5 '^XCHECK unknown' $(CHECK_BUILD)/xcheck_bad.log

# scan shift through every chain on the stitched netlist
# The chain lengths come from the stitch report. The trace of the netlist must
# give the same lengths, and the simulation must return every pattern after
# exactly that many shifts.
define scan_shift
	@test -n "$(SIM_RUN)" -a -n "$(SIM_TOP)" -a -n "$(PNR_RUN)" || { echo "scan: the tools are not defined"; exit 1; }
	mkdir -p $(CHECK_BUILD)
	test -f $(FLOW_BUILD)/$(SCAN_STAGE).log || { echo "scan: no stitch report $(FLOW_BUILD)/$(SCAN_STAGE).log"; exit 1; }
	sed -n 's/^scan: chain \([0-9]*\) has \([0-9]*\) flops$$/\1 \2/p' $(FLOW_BUILD)/$(SCAN_STAGE).log > $(CHECK_BUILD)/$(1)_report.txt
	test "$$(wc -l < $(CHECK_BUILD)/$(1)_report.txt)" -eq 8 || { echo "scan: the stitch report does not list 8 chains"; exit 1; }
	SCAN_STAGE=$(SCAN_STAGE) SCAN_EDIT=$(2) SCAN_NETLIST=$(CHECK_BUILD)/$(1).v SCAN_CHAINS=$(CHECK_BUILD)/$(1)_trace.txt \
	    timeout $(CHECK_TIMEOUT) $(PNR_RUN) scripts/scan_chains.tcl > $(CHECK_BUILD)/$(1)_trace.log 2>&1 \
	    || { tail -5 $(CHECK_BUILD)/$(1)_trace.log; exit 1; }
	timeout $(CHECK_TIMEOUT) $(SIM_RUN) -f tests/scan/files.f $(CHECK_BUILD)/$(1).v tests/scan/scan_tb.sv $(SIM_TOP) scan_tb \
	    $$(sed 's/^\([0-9]*\) \([0-9]*\)$$/+length\1=\2/' $(CHECK_BUILD)/$(1)_report.txt) > $(CHECK_BUILD)/$(1).log 2>&1 \
	    || { grep -m 30 '^SCAN' $(CHECK_BUILD)/$(1).log; exit 1; }
	grep '^SCAN' $(CHECK_BUILD)/$(1).log
	test "$$(grep '^SCAN' $(CHECK_BUILD)/$(1).log | tail -1)" = "SCAN PASS"
	sed 's/^chain \([0-9]*\) flops \([0-9]*\) .*$$/\1 \2/' $(CHECK_BUILD)/$(1)_trace.txt | diff $(CHECK_BUILD)/$(1)_report.txt - \
	    || { echo "scan: the netlist's chains differ from the stitch report"; exit 1; }
endef

scan-shift:
	$(call scan_shift,scan_shift,)

# The check must fail on the stitched netlist with one flop cut out of chain 3.
scan-shift-bad:
	mkdir -p $(CHECK_BUILD)
	if $(MAKE) --no-print-directory scan-shift-edited > $(CHECK_BUILD)/scan_shift_bad.make.log 2>&1; then \
	    echo "scan shift passed a broken chain"; exit 1; fi
	grep -m 5 '^SCAN mismatch chain 3' $(CHECK_BUILD)/scan_shift_bad.log

.PHONY: scan-shift-edited
scan-shift-edited:
	$(call scan_shift,scan_shift_bad,tests/cases/scan_skipped_flop.tcl)

# clock tree and reset figures, and the recovery and removal report
# Both read the latest database with a built clock tree and, once the layout
# is routed, the extracted SPEF of each corner. CHECK_DIR names another layout
# folder, whose stages are read with the SRAM views of the main flow.
CHECK_SPEF_SS ?= $(wildcard $(CHECK_DIR)/$(CHECK_STAGE).slow.spef)
CHECK_SPEF_FF ?= $(wildcard $(CHECK_DIR)/$(CHECK_STAGE).fast.spef)
CHECK_ENV = CHECK_DIR=$(CHECK_DIR) CHECK_VIEWS=$(VIEW_BUILD) CHECK_STAGE=$(CHECK_STAGE) \
    CHECK_SPEF_SS=$(CHECK_SPEF_SS) CHECK_SPEF_FF=$(CHECK_SPEF_FF)

CHECK_MODES := func shift
CHECK_CORNERS := ss ff

define figures
	@test -n "$(PNR_RUN)" || { echo "figures: the router is not defined"; exit 1; }
	mkdir -p $(CHECK_BUILD)
	rm -f $(CHECK_BUILD)/$(1).txt $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECK_BUILD)/$(1)_$(mode)_$(corner).txt))
	status=0; \
	for mode in $(CHECK_MODES); do \
	    for corner in $(CHECK_CORNERS); do \
	        $(CHECK_ENV) CHECK_EDIT=$(2) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_OUT=$(CHECK_BUILD)/$(1)_$${mode}_$$corner.txt \
	            timeout $(CHECK_TIMEOUT) $(PNR_RUN) flow/figures.tcl > $(CHECK_BUILD)/$(1)_$${mode}_$$corner.log 2>&1 || status=1; \
	        grep '^figures' $(CHECK_BUILD)/$(1)_$${mode}_$$corner.log || true; \
	        cat $(CHECK_BUILD)/$(1)_$${mode}_$$corner.txt >> $(CHECK_BUILD)/$(1).txt || status=1; \
	    done; \
	done; \
	cat $(CHECK_BUILD)/$(1).txt; \
	exit $$status
endef

figures:
	$(call figures,figures,)

# scan_en paths and the hold cells of capture
# Each corner is read in a session of its own. CAPTURE_POWER names the power
# table of a sign-off run, whose figures are then added.
CAPTURE_POWER ?=
define capture_report
	@test -n "$(PNR_RUN)" || { echo "capture report: the router is not defined"; exit 1; }
	mkdir -p $(CHECK_BUILD)
	rm -f $(CHECK_BUILD)/$(1).txt $(CHECK_BUILD)/$(1)_ss.txt $(CHECK_BUILD)/$(1)_ff.txt
	status=0; \
	for corner in $(CHECK_CORNERS); do \
	    $(CHECK_ENV) CHECK_EDIT=$(2) CHECK_CORNER=$$corner CHECK_OUT=$(CHECK_BUILD)/$(1)_$$corner.txt CAPTURE_POWER=$(3) \
	        timeout $(CHECK_TIMEOUT) $(PNR_RUN) flow/capture_report.tcl > $(CHECK_BUILD)/$(1)_$$corner.log 2>&1 || status=1; \
	    grep '^capture_report' $(CHECK_BUILD)/$(1)_$$corner.log || true; \
	    cat $(CHECK_BUILD)/$(1)_$$corner.txt >> $(CHECK_BUILD)/$(1).txt || status=1; \
	done; \
	cat $(CHECK_BUILD)/$(1).txt; \
	exit $$status
endef

capture-report:
	$(call capture_report,capture_report,,)

capture-power:
	$(call capture_report,capture_power,,$(or $(CAPTURE_POWER),$(BUILD)/signoff/flrx/power/instances.tsv))

# The report must fail on the database with one bank gate's test enable
# taken off the scan_en tree.
capture-report-bad:
	mkdir -p $(CHECK_BUILD)
	if $(MAKE) --no-print-directory capture-report-edited > $(CHECK_BUILD)/capture_report_bad.make.log 2>&1; then \
	    echo "capture report passed a test enable off the scan_en tree"; exit 1; fi
	grep -m 1 '^scan_enable_cut:' $(CHECK_BUILD)/capture_report_bad_ss.log
	grep -m 1 '^capture_report: .*/SCE is not on the scan_en tree' $(CHECK_BUILD)/capture_report_bad_ss.log
	grep '^enable_pins_off_tree .* FAIL' $(CHECK_BUILD)/capture_report_bad.txt

.PHONY: capture-report capture-power capture-report-bad capture-report-edited
capture-report-edited:
	$(call capture_report,capture_report_bad,tests/cases/scan_enable_cut.tcl,)

# The figures must fail on the database with one flop taken off its clock,
# on the database with one bank gate taken off its tree,
# on the database with the tree of rec_clk cut from its mux, on the database
# with a slow scan_clk feed to the core_clk mux, and on the database with a
# spare flop in use whose reset is left on the tie net.
figures-bad:
	mkdir -p $(CHECK_BUILD)
	if $(MAKE) --no-print-directory figures-edited > $(CHECK_BUILD)/figures_bad.make.log 2>&1; then \
	    echo "figures passed a database with an unclocked flop"; exit 1; fi
	grep -m 3 '^figures: unclocked sink' $(CHECK_BUILD)/figures_bad_func_ss.log $(CHECK_BUILD)/figures_bad_shift_ss.log
	if $(MAKE) --no-print-directory figures-edited-gate > $(CHECK_BUILD)/figures_bad_gate.make.log 2>&1; then \
	    echo "figures passed a database with a bank gate off its tree"; exit 1; fi
	grep -m 1 '^figures_gated_flop_lost:' $(CHECK_BUILD)/figures_bad_gate_func_ss.log
	grep -m 3 '^figures: unclocked sink' $(CHECK_BUILD)/figures_bad_gate_func_ss.log $(CHECK_BUILD)/figures_bad_gate_shift_ss.log
	if $(MAKE) --no-print-directory figures-edited-domain > $(CHECK_BUILD)/figures_bad_domain.make.log 2>&1; then \
	    echo "figures passed a database with a domain that has no tree"; exit 1; fi
	grep '^sinks .* FAIL\|none .* FAIL' $(CHECK_BUILD)/figures_bad_domain.txt
	if $(MAKE) --no-print-directory figures-edited-scan-feed > $(CHECK_BUILD)/figures_bad_scan_feed.make.log 2>&1; then \
	    echo "figures passed a database with a slow scan_clk feed"; exit 1; fi
	grep '^insertion_port .* FAIL' $(CHECK_BUILD)/figures_bad_scan_feed.txt
	grep '^spread .* FAIL' $(CHECK_BUILD)/figures_bad_scan_feed.txt
	if $(MAKE) --no-print-directory figures-edited-spare > $(CHECK_BUILD)/figures_bad_spare.make.log 2>&1; then \
	    echo "figures passed a spare flop in use with its reset on the tie net"; exit 1; fi
	grep -m 1 '^used_spare_left_out:' $(CHECK_BUILD)/figures_bad_spare_func_ss.log
	grep -h '^figures: no timed path to spare_' $(CHECK_BUILD)/figures_bad_spare_func_ss.log $(CHECK_BUILD)/figures_bad_spare_shift_ss.log

.PHONY: figures-edited figures-edited-gate figures-edited-domain figures-edited-scan-feed figures-edited-spare
figures-edited:
	$(call figures,figures_bad,tests/cases/figures_unclocked_flop.tcl)

figures-edited-gate:
	$(call figures,figures_bad_gate,tests/cases/figures_gated_flop_lost.tcl)

figures-edited-domain:
	$(call figures,figures_bad_domain,tests/cases/figures_lost_domain.tcl)

figures-edited-scan-feed:
	$(call figures,figures_bad_scan_feed,tests/cases/figures_slow_scan_feed.tcl)

figures-edited-spare:
	$(call figures,figures_bad_spare,tests/cases/used_spare_left_out.tcl)

# recovery and removal of every asynchronous pin
# A run is a mode, and func runs name the core_clk period of their grade
# (func_12ns for 83.3 MHz, func_10ns for 100 MHz). shift serves both grades.
RECOVERY_REMOVAL_RUNS := func_12ns func_10ns shift

define recovery_removal
	@test -n "$(PNR_RUN)" || { echo "recovery_removal: the router is not defined"; exit 1; }
	mkdir -p $(CHECK_BUILD)
	rm -f $(CHECK_BUILD)/$(1).txt $(foreach run,$(3),$(CHECK_BUILD)/$(1)_$(run).txt)
	status=0; \
	for run in $(3); do \
	    period=$$(echo $$run | sed -n 's/^func_\([0-9]*\)ns$$/\1.0/p'); \
	    env $${period:+CORE_PERIOD_NS=$$period} $(CHECK_ENV) CHECK_EDIT=$(2) CHECK_MODE=$${run%%_*} \
	        CHECK_OUT=$(CHECK_BUILD)/$(1)_$$run.txt \
	        timeout $(CHECK_TIMEOUT) $(PNR_RUN) flow/recovery_removal.tcl > $(CHECK_BUILD)/$(1)_$$run.log 2>&1 \
	        || { grep '^Error' $(CHECK_BUILD)/$(1)_$$run.log; status=1; }; \
	    cat $(CHECK_BUILD)/$(1)_$$run.txt >> $(CHECK_BUILD)/$(1).txt || status=1; \
	    grep '^# \(netlist\|cut\|total\|worst\)' $(CHECK_BUILD)/$(1)_$$run.txt || true; \
	done; \
	exit $$status
endef

recovery-removal:
	$(call recovery_removal,recovery_removal,,$(RECOVERY_REMOVAL_RUNS))

# The check must fail on the database with one reset pin left open, on one
# whose removal check at one pin is cut with no reason given, and on one with
# a spare flop in use whose reset is left on the tie net. The report must
# refuse the results of the first and the last. The faults do not depend on
# the period, so func runs at 10 ns only.
RECOVERY_REMOVAL_BAD_RUNS := func_10ns shift
RECOVERY_REMOVAL_BAD_REPORT = python3 scripts/recovery_removal_report.py --commit $$(git rev-parse --short HEAD) \
    --func $(CHECK_BUILD)/$(1)_func_10ns.txt --shift $(CHECK_BUILD)/$(1)_shift.txt --figures $(CHECK_BUILD)/figures.txt \
    --out $(CHECK_BUILD)/$(1).rst 2> $(CHECK_BUILD)/$(1)_report.log

recovery-removal-bad: figures
	mkdir -p $(CHECK_BUILD)
	if $(MAKE) --no-print-directory recovery-removal-edited > $(CHECK_BUILD)/recovery_removal_bad.make.log 2>&1; then \
	    echo "recovery_removal passed a database with an open reset pin"; exit 1; fi
	grep -m 3 'MISSING' $(CHECK_BUILD)/recovery_removal_bad.txt
	if $(call RECOVERY_REMOVAL_BAD_REPORT,recovery_removal_bad); then \
	    echo "the recovery and removal report passed an open reset pin"; exit 1; fi
	grep -m 2 'pins missing' $(CHECK_BUILD)/recovery_removal_bad_report.log
	if $(MAKE) --no-print-directory recovery-removal-edited-cut > $(CHECK_BUILD)/recovery_removal_bad_cut.make.log 2>&1; then \
	    echo "recovery_removal passed a removal check cut with no reason"; exit 1; fi
	grep -h 'no reason' $(CHECK_BUILD)/recovery_removal_bad_cut_func_10ns.log $(CHECK_BUILD)/recovery_removal_bad_cut_shift.log
	if $(MAKE) --no-print-directory recovery-removal-edited-spare > $(CHECK_BUILD)/recovery_removal_bad_spare.make.log 2>&1; then \
	    echo "recovery_removal passed a spare flop in use with its reset on the tie net"; exit 1; fi
	grep -m 1 '^used_spare_left_out:' $(CHECK_BUILD)/recovery_removal_bad_spare_func_10ns.log
	grep '^spare_.*MISSING' $(CHECK_BUILD)/recovery_removal_bad_spare.txt
	if $(call RECOVERY_REMOVAL_BAD_REPORT,recovery_removal_bad_spare); then \
	    echo "the recovery and removal report passed a spare flop in use with its reset on the tie net"; exit 1; fi
	grep -m 2 'pins missing' $(CHECK_BUILD)/recovery_removal_bad_spare_report.log

.PHONY: recovery-removal-edited recovery-removal-edited-cut recovery-removal-edited-spare
recovery-removal-edited:
	$(call recovery_removal,recovery_removal_bad,tests/cases/reset_pin_open.tcl,$(RECOVERY_REMOVAL_BAD_RUNS))

recovery-removal-edited-cut:
	$(call recovery_removal,recovery_removal_bad_cut,tests/cases/reset_removal_cut.tcl,$(RECOVERY_REMOVAL_BAD_RUNS))

recovery-removal-edited-spare:
	$(call recovery_removal,recovery_removal_bad_spare,tests/cases/used_spare_left_out.tcl,$(RECOVERY_REMOVAL_BAD_RUNS))

# inputs of the layout
# The layout's commit is the last commit that changed a file whose content
# decides a stage of the flow up to the hand-off stage, or a make file that
# holds those stages. The RTL and the constraints are given as patterns, as
# the flow takes them, so that a removed file counts too.
LAYOUT_STAGES := synth $(foreach stage,$(STAGES),$(firstword $(subst :, ,$(stage)))) 9_cts 10_grt 11_route 12_finish 13_eco
LAYOUT_INPUTS = 'rtl/*.sv' 'constraints/*.sdc' flow/flow.mk flow/backend.mk tools/tools.mk \
    $(filter-out rtl/% constraints/%,$(sort $(foreach stage,$(LAYOUT_STAGES),$(STAGE_INPUTS_$(stage)))))

layout-commit:
	python3 scripts/layout_commit.py $(LAYOUT_INPUTS)

# the recovery and removal page in doc/
# It is written from fresh runs of both checks on the hand-off stage of
# build/flrx, read with its extracted SPEF, and names the layout's commit. It
# is refused while the layout's inputs have uncommitted changes.
RECOVERY_REMOVAL_PAGE := doc/recovery_removal.rst

recovery-removal-report: figures recovery-removal
	$(MAKE) --no-print-directory recovery-removal-page

# The page from the outputs that the two checks have just written. make
# signoff calls it after make checks, so that a miss of another figure does
# not keep the page from being written.
.PHONY: recovery-removal-page
recovery-removal-page: layout-commit
	@test "$(CHECK_DIR)" = "$(FLOW_BUILD)" || { echo "recovery-removal-report: the page is of $(FLOW_BUILD), not $(CHECK_DIR)"; exit 1; }
	commit=$$(python3 scripts/layout_commit.py $(LAYOUT_INPUTS)) || exit 1; \
	CHECK_DIR=$(CHECK_DIR) python3 scripts/recovery_removal_report.py --commit $$commit --stage $(HANDOFF_STAGE) \
	    $(foreach run,$(filter func_%,$(RECOVERY_REMOVAL_RUNS)),--func $(CHECK_BUILD)/recovery_removal_$(run).txt) \
	    --shift $(CHECK_BUILD)/recovery_removal_shift.txt --figures $(CHECK_BUILD)/figures.txt \
	    --out $(RECOVERY_REMOVAL_PAGE)

# The page must name the layout's commit, and nothing else.
recovery-removal-commit:
	python3 scripts/layout_commit.py --page $(RECOVERY_REMOVAL_PAGE) $(LAYOUT_INPUTS)

# The check must fail on a page that names the commit of release 2.2, on a
# page that names no commit and on a page that is not there. It reads only
# the page and git, so it runs without a layout.
RECOVERY_REMOVAL_COMMIT_BAD := tests/cases/recovery_removal_page
define recovery_removal_commit_bad
	if python3 scripts/layout_commit.py --page $(1) $(LAYOUT_INPUTS) > $(CHECK_BUILD)/$(2).log 2>&1; then \
	    echo "layout_commit passed $(3)"; exit 1; fi
	grep '^layout_commit: FAIL $(4)' $(CHECK_BUILD)/$(2).log
endef

recovery-removal-commit-bad:
	mkdir -p $(CHECK_BUILD)
	$(call recovery_removal_commit_bad,$(RECOVERY_REMOVAL_COMMIT_BAD)/other_commit.rst,recovery_removal_commit_other,a page of another commit,.*names commit 9cf4b91$(comma) and the layout is that of commit)
	$(call recovery_removal_commit_bad,$(RECOVERY_REMOVAL_COMMIT_BAD)/no_commit.rst,recovery_removal_commit_none,a page without a commit,.*no_commit.rst names no commit)
	$(call recovery_removal_commit_bad,$(CHECK_BUILD)/no_such_page.rst,recovery_removal_commit_missing,a missing page,.*no_such_page.rst: No such file)

# worst slack of each port budget in func
define port_slack
	@test -n "$(PNR_RUN)" || { echo "port_slack: the router is not defined"; exit 1; }
	mkdir -p $(CHECK_BUILD)
	rm -f $(CHECK_BUILD)/$(1)_ss.txt $(CHECK_BUILD)/$(1)_ff.txt
	status=0; \
	for corner in ss ff; do \
	    $(CHECK_ENV) CHECK_EDIT=$(2) CHECK_CORNER=$$corner CHECK_OUT=$(CHECK_BUILD)/$(1)_$$corner.txt \
	        timeout $(CHECK_TIMEOUT) $(PNR_RUN) flow/port_slack.tcl > $(CHECK_BUILD)/$(1)_$$corner.log 2>&1 || status=1; \
	    grep '^port_slack' $(CHECK_BUILD)/$(1)_$$corner.log || true; \
	done; \
	cat $(CHECK_BUILD)/$(1)_ss.txt $(CHECK_BUILD)/$(1)_ff.txt > $(CHECK_BUILD)/$(1).txt; \
	exit $$status
endef

port-slack:
	$(call port_slack,port_slack,)

# The report must fail when the sample inputs lose every timed path.
port-slack-bad:
	mkdir -p $(CHECK_BUILD)
	if $(MAKE) --no-print-directory port-slack-edited > $(CHECK_BUILD)/port_slack_bad.make.log 2>&1; then \
	    echo "port_slack passed a budget without paths"; exit 1; fi
	grep -m 3 'sample .*none *FAIL' $(CHECK_BUILD)/port_slack_bad_ss.log

.PHONY: port-slack port-slack-bad port-slack-edited
port-slack-edited:
	$(call port_slack,port_slack_bad,tests/cases/port_slack_cut_budget.tcl)

# stop, reset and restart runs with the gated clocks and the FIFO pointers observed
# The sign-off bench may not reach inside the design, so this build binds
# monitors onto the gated clocks and the crossing FIFOs of the RTL and runs
# every stop and reset run of the bench, at each core_clk period of STOPRESET_PERIODS.
# The logs of the 12 ns runs keep their names, and those at another period name it.
STOPRESET_BENCH = $(BENCH_FILES)
STOPRESET_BIND := tb/fifo_checker.sv tests/cases/stopreset/clock_monitors.sv tests/cases/stopreset/fifo_monitors.sv \
    tests/cases/stopreset/leaf_clock_monitors.sv
STOPRESET_PERIODS ?= 12 10
STOPRESET_RUNS := stopreset,+gated_clocks=4 stopreset8,+gated_clocks=4,+fifo_monitors=2 reset_alone stops \
    stop_reset_order copyout gap registers smp_reset8,+fifo_monitors=2 restart_edge rec_lost

define stopreset_clocks
	mkdir -p $(CHECK_BUILD)
	rm -rf $(CHECK_BUILD)/$(1) $(CHECK_BUILD)/$(1).log $(CHECK_BUILD)/$(1)_*.run.log
	timeout $(CHECK_TIMEOUT) verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -DFUNCTIONAL -DUNIT_DELAY= --top-module flrx_tb -j 3 --Mdir $(CHECK_BUILD)/$(1) -o bench \
	    $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(2) $(STOPRESET_BENCH) $(STOPRESET_BIND) \
	    > $(CHECK_BUILD)/$(1)_build.log 2>&1 || { tail -20 $(CHECK_BUILD)/$(1)_build.log; exit 1; }
	verdict=0; \
	for period in $(STOPRESET_PERIODS); do \
	suffix=$$(test $$period = 12 || echo _$${period}ns); \
	for run in $(STOPRESET_RUNS); do \
	    test=$${run%%,*}; \
	    log=$(CHECK_BUILD)/$(1)_$$test$$suffix.run.log; \
	    timeout $(CHECK_TIMEOUT) $(CHECK_BUILD)/$(1)/bench +test=$${run//$(comma)/ } +period_ns=$$period > $$log 2>&1 || true; \
	    cat $$log >> $(CHECK_BUILD)/$(1).log; \
	    grep '^stopreset\|^fifo pointers\|^leaf clocks\|^FIGURE\|^MISS\|^BENCH' $$log | sed "s/^/$$test at $$period ns: /" || true; \
	    test "$$(grep '^BENCH' $$log | tail -1)" = "BENCH PASS" || verdict=1; \
	    grep -q '^leaf clocks: [1-9][0-9]* bank gates, .*, 0 misses$$' $$log || { echo "$$test at $$period ns: no leaf clock figures"; verdict=1; }; \
	done; \
	done; \
	exit $$verdict
endef

define stopreset_patched
	rm -rf $(CHECK_BUILD)/$(1)_rtl
	mkdir -p $(CHECK_BUILD)/$(1)_rtl
	cp -rL rtl $(CHECK_BUILD)/$(1)_rtl/
	patch -d $(CHECK_BUILD)/$(1)_rtl -p1 --batch --no-backup-if-mismatch < tests/cases/$(1).patch
endef

stopreset-clocks:
	$(call stopreset_clocks,stopreset_clocks,$(RTL_FILES))

# The runs must fail on the RTL whose bank clock gate is made of logic and cuts pulses at the
# leaves, on the RTL with a late root gate that cuts pulses, on the RTL whose rec
# reset also flushes the sample FIFO, on the RTLs whose flush of the sample FIFO or of the
# stream FIFO leaves a gray pointer behind, on the RTL that drops samples at a full sample FIFO
# without the gap flag, on the RTL that counts every rec reset in LOST, on the RTLs whose smp
# reset also resets the stream FIFO or the core counters, and on the RTL whose sample port
# waits 16 edges after an smp restart.
# In stopreset8 every flush of the sample FIFO comes with a core reset, which clears the
# pointer anyway, so that fault shows in the smp resets of reset_alone and smp_reset8.
# The last round of stopreset must be followed by a lock on the closing sync symbols, which
# the sample port that takes nothing after the second core reset never gives.
# Every fault runs at 12 and at 10 ns, and each miss is read from the runs at both periods.
stopreset-clocks-bad:
	$(call stopreset_patched,stopreset_logic_gate)
	if $(MAKE) --no-print-directory stopreset-clocks-edited BAD=stopreset_logic_gate \
	    > $(CHECK_BUILD)/stopreset_logic_gate.make.log 2>&1; then \
	    echo "stopreset passed a clock gate made of logic"; exit 1; fi
	grep -m 3 '^MISS .* leaf clock .* for [0-9.]*% of the period' $(CHECK_BUILD)/stopreset_logic_gate.log
	grep -m 3 '^MISS .* leaf clock .* for [0-9.]*% of the period' $(CHECK_BUILD)/stopreset_logic_gate_stopreset_10ns.run.log
	$(call stopreset_patched,stopreset_late_gate)
	if $(MAKE) --no-print-directory stopreset-clocks-edited BAD=stopreset_late_gate \
	    > $(CHECK_BUILD)/stopreset_late_gate.make.log 2>&1; then \
	    echo "stopreset passed a late root gate"; exit 1; fi
	grep -m 3 'acknowledged only at edge 8' $(CHECK_BUILD)/stopreset_late_gate_stopreset.run.log
	grep -m 3 'acknowledged only at edge 8' $(CHECK_BUILD)/stopreset_late_gate_stopreset_10ns.run.log
	grep -m 3 'clock held from edge 7' $(CHECK_BUILD)/stopreset_late_gate_stopreset.run.log
	grep -m 3 'clock held from edge 7' $(CHECK_BUILD)/stopreset_late_gate_stopreset_10ns.run.log
	$(call stopreset_patched,stopreset_rec_flush)
	if $(MAKE) --no-print-directory stopreset-clocks-edited BAD=stopreset_rec_flush \
	    > $(CHECK_BUILD)/stopreset_rec_flush.make.log 2>&1; then \
	    echo "stopreset passed a rec reset that flushes the sample FIFO"; exit 1; fi
	grep -m 3 'stopreset rec round 1: GAPS went from' $(CHECK_BUILD)/stopreset_rec_flush_stopreset.run.log
	grep -m 3 'stopreset rec round 1: GAPS went from' $(CHECK_BUILD)/stopreset_rec_flush_stopreset_10ns.run.log
	grep -m 3 'rec round 1: GAPS reads' $(CHECK_BUILD)/stopreset_rec_flush_stopreset8.run.log
	grep -m 3 'rec round 1: GAPS reads' $(CHECK_BUILD)/stopreset_rec_flush_stopreset8_10ns.run.log
	grep -m 3 'no stop or reset allows its loss' $(CHECK_BUILD)/stopreset_rec_flush_stopreset8.run.log
	grep -m 3 'no stop or reset allows its loss' $(CHECK_BUILD)/stopreset_rec_flush_stopreset8_10ns.run.log
	$(call stopreset_patched,stopreset_dead_after_reset)
	if $(MAKE) --no-print-directory stopreset-clocks-edited STOPRESET_RUNS=stopreset,+gated_clocks=4 BAD=stopreset_dead_after_reset \
	    > $(CHECK_BUILD)/stopreset_dead_after_reset.make.log 2>&1; then \
	    echo "stopreset passed a sample port that takes nothing after the second core reset"; exit 1; fi
	grep -m 3 'stopreset: channel 0 not locked again after the last round' \
	    $(CHECK_BUILD)/stopreset_dead_after_reset_stopreset.run.log
	grep -m 3 'stopreset: channel 0 not locked again after the last round' \
	    $(CHECK_BUILD)/stopreset_dead_after_reset_stopreset_10ns.run.log
	$(call stopreset_patched,stopreset8_sample_pointer_behind)
	if $(MAKE) --no-print-directory stopreset-clocks-edited BAD=stopreset8_sample_pointer_behind \
	    > $(CHECK_BUILD)/stopreset8_sample_pointer_behind.make.log 2>&1; then \
	    echo "stopreset8 passed a sample FIFO flush that leaves a pointer behind"; exit 1; fi
	grep -m 3 'sample FIFO core side after its flush' $(CHECK_BUILD)/stopreset8_sample_pointer_behind_reset_alone.run.log
	grep -m 3 'sample FIFO core side after its flush' $(CHECK_BUILD)/stopreset8_sample_pointer_behind_reset_alone_10ns.run.log
	grep -m 3 'sample FIFO core side after its flush' $(CHECK_BUILD)/stopreset8_sample_pointer_behind_smp_reset8.run.log
	grep -m 3 'sample FIFO core side after its flush' $(CHECK_BUILD)/stopreset8_sample_pointer_behind_smp_reset8_10ns.run.log
	$(call stopreset_patched,stopreset8_stream_pointer_behind)
	if $(MAKE) --no-print-directory stopreset-clocks-edited BAD=stopreset8_stream_pointer_behind \
	    > $(CHECK_BUILD)/stopreset8_stream_pointer_behind.make.log 2>&1; then \
	    echo "stopreset8 passed a stream FIFO flush that leaves a pointer behind"; exit 1; fi
	grep -m 3 'stream FIFO core side after its flush' $(CHECK_BUILD)/stopreset8_stream_pointer_behind_stopreset8.run.log
	grep -m 3 'stream FIFO core side after its flush' $(CHECK_BUILD)/stopreset8_stream_pointer_behind_stopreset8_10ns.run.log
	$(call stopreset_patched,stopreset8_gap_on_full)
	if $(MAKE) --no-print-directory stopreset-clocks-edited BAD=stopreset8_gap_on_full \
	    > $(CHECK_BUILD)/stopreset8_gap_on_full.make.log 2>&1; then \
	    echo "stopreset8 passed samples dropped at a full FIFO without the gap flag"; exit 1; fi
	grep -m 3 'core stop without reset: GAPS' $(CHECK_BUILD)/stopreset8_gap_on_full_stopreset8.run.log
	grep -m 3 'core stop without reset: GAPS' $(CHECK_BUILD)/stopreset8_gap_on_full_stopreset8_10ns.run.log
	$(call stopreset_patched,stopreset8_lost_every_reset)
	if $(MAKE) --no-print-directory stopreset-clocks-edited BAD=stopreset8_lost_every_reset \
	    > $(CHECK_BUILD)/stopreset8_lost_every_reset.make.log 2>&1; then \
	    echo "stopreset8 passed LOST counted on every rec reset"; exit 1; fi
	grep -m 3 'LOST rose by .*, but .* packets were cut' $(CHECK_BUILD)/stopreset8_lost_every_reset_stopreset8.run.log
	grep -m 3 'LOST rose by .*, but .* packets were cut' $(CHECK_BUILD)/stopreset8_lost_every_reset_stopreset8_10ns.run.log
	$(call stopreset_patched,smp_reset8_stream_flush)
	if $(MAKE) --no-print-directory stopreset-clocks-edited BAD=smp_reset8_stream_flush \
	    > $(CHECK_BUILD)/smp_reset8_stream_flush.make.log 2>&1; then \
	    echo "smp_reset8 passed an smp reset that also resets the stream FIFO"; exit 1; fi
	grep -m 3 'no stop or reset allows its loss' $(CHECK_BUILD)/smp_reset8_stream_flush_smp_reset8.run.log
	grep -m 3 'no stop or reset allows its loss' $(CHECK_BUILD)/smp_reset8_stream_flush_smp_reset8_10ns.run.log
	$(call stopreset_patched,smp_reset8_status_reset)
	if $(MAKE) --no-print-directory stopreset-clocks-edited BAD=smp_reset8_status_reset \
	    > $(CHECK_BUILD)/smp_reset8_status_reset.make.log 2>&1; then \
	    echo "smp_reset8 passed an smp reset that clears the core counters"; exit 1; fi
	grep -m 3 'smp round 1: GAPS reads 1, expected 2' $(CHECK_BUILD)/smp_reset8_status_reset_smp_reset8.run.log
	grep -m 3 'smp round 1: GAPS reads 1, expected 2' $(CHECK_BUILD)/smp_reset8_status_reset_smp_reset8_10ns.run.log
	grep -m 3 'DECODED fell from' $(CHECK_BUILD)/smp_reset8_status_reset_smp_reset8.run.log
	grep -m 3 'DECODED fell from' $(CHECK_BUILD)/smp_reset8_status_reset_smp_reset8_10ns.run.log
	$(call stopreset_patched,restart_edge_late_take)
	if $(MAKE) --no-print-directory stopreset-clocks-edited BAD=restart_edge_late_take \
	    > $(CHECK_BUILD)/restart_edge_late_take.make.log 2>&1; then \
	    echo "restart_edge passed a sample port that waits 16 edges after an smp restart"; exit 1; fi
	grep -m 3 'smp stop, restarted at core phase .* edge 12 after smp_stop_ack fell was dropped' \
	    $(CHECK_BUILD)/restart_edge_late_take_restart_edge.run.log
	grep -m 3 'smp stop, restarted at core phase .* edge 12 after smp_stop_ack fell was dropped' \
	    $(CHECK_BUILD)/restart_edge_late_take_restart_edge_10ns.run.log

.PHONY: stopreset-clocks stopreset-clocks-bad stopreset-clocks-edited
stopreset-clocks-edited:
	$(call stopreset_clocks,$(BAD),$(sort $(wildcard $(CHECK_BUILD)/$(BAD)_rtl/rtl/*.sv)))

# metal density of the hand-off GDS with the kit's clear-area deck
# The deck is read where the kit installs it. It judges the whole block, so
# windowed and minimum densities, which depend on the chip's fill, stay open.
DENSITY_DECK := $(PDK_ROOT)/sky130A/libs.tech/klayout/drc/met_min_ca_density.lydrc

define density_check
	@test -f $(DENSITY_DECK) || { echo "density: no deck $(DENSITY_DECK)"; exit 1; }
	@test -f $(1) || { echo "density: no GDS $(1)"; exit 1; }
	mkdir -p $(CHECK_BUILD)/$(3)
	rm -f $(CHECK_BUILD)/$(3)/density.lyrdb
	timeout $(CHECK_TIMEOUT) klayout -b -r $(DENSITY_DECK) -rd input=$(abspath $(1)) -rd top_cell=$(2) \
	    -rd report=$(abspath $(CHECK_BUILD)/$(3))/density.lyrdb > $(CHECK_BUILD)/$(3)/density.log 2>&1 \
	    || { tail -5 $(CHECK_BUILD)/$(3)/density.log; exit 1; }
	python3 scripts/density_report.py $(CHECK_BUILD)/$(3)/density.log $(CHECK_BUILD)/$(3)/density.lyrdb \
	    $(CHECK_BUILD)/$(3)/density.txt
endef

density:
	$(call density_check,$(HANDOFF)/flrx.gds,flrx,density)

# The check must fail on a block whose met1 covers 80% of its area.
density-bad:
	mkdir -p $(CHECK_BUILD)/density_bad
	$(PYTHON_EXE) tests/cases/density/dense_block.py $(CHECK_BUILD)/density_bad/dense_block.gds
	if $(MAKE) --no-print-directory density-edited; then echo "density: passed a block with 80% met1"; exit 1; fi
	@echo "density: fails on a block with 80% met1, as expected"

density-edited:
	$(call density_check,$(CHECK_BUILD)/density_bad/dense_block.gds,dense_block,density_bad)

# rec_lost on a design that must fail
# The uncounted cut takes a packet as gone once its first beat is presented,
# so the two resets with the port idle pass and the other nine miss, at both periods.
REC_LOST_BAD := $(BUILD)/rec_lost_bad
REC_LOST_BENCH := tb/axil_checker.sv tb/axis_checker.sv tb/stop_checker.sv tb/flrx_tb.sv
REC_LOST_MISS := ^MISS .*rec_lost reset [0-9]* (.*): LOST rose by
REC_LOST_WANT := 9

.PHONY: rec-lost-bad
rec-lost-bad:
	@test -n "$(SIM_RUN)" -a -n "$(SIM_TOP)" || { echo "rec_lost: the simulator is not defined"; exit 1; }
	rm -rf $(REC_LOST_BAD)
	mkdir -p $(REC_LOST_BAD)
	cp -r rtl $(REC_LOST_BAD)/
	patch -d $(REC_LOST_BAD) -p1 --batch --no-backup-if-mismatch < tests/cases/rec_lost/uncounted_cut.patch
	for period in $(BENCH_PERIODS); do \
	    log=$(REC_LOST_BAD)/sim_$${period}ns.log; \
	    timeout $(CHECK_TIMEOUT) $(SIM_RUN) -f tests/xcheck/files.f $(REC_LOST_BAD)/rtl/*.sv $(REC_LOST_BENCH) \
	        $(SIM_TOP) flrx_tb +test=rec_lost +period_ns=$$period > $$log 2>&1 || true; \
	    grep '$(REC_LOST_MISS)' $$log || true; \
	    found=$$(grep -c '$(REC_LOST_MISS)' $$log || true); \
	    last=$$(grep '^BENCH ' $$log | tail -1 || true); \
	    if [ "$$last" = "BENCH PASS" ]; then echo "rec_lost at $$period ns passed on the uncounted cut"; exit 1; fi; \
	    if [ -z "$$last" ]; then echo "rec_lost at $$period ns did not finish on the uncounted cut"; exit 1; fi; \
	    if [ "$$found" -ne $(REC_LOST_WANT) ]; then echo "rec_lost at $$period ns on the uncounted cut: $$found resets missed LOST, expected $(REC_LOST_WANT)"; exit 1; fi; \
	    echo "rec_lost at $$period ns on the uncounted cut: $$last, $$found resets missed LOST, as expected"; \
	done

# The spare stage summary must fail on a report whose only negative slack
# prints as -0.00.
.PHONY: spare-summary-bad
spare-summary-bad:
	mkdir -p $(CHECK_BUILD)
	if $(PYTHON_EXE) eco/spare_eco_summary.py --check-report tests/cases/spare_eco/rounded_slack.log \
	    > $(CHECK_BUILD)/spare_summary_bad.log 2>&1; then \
	    echo "spare_eco_summary passed a slack printed as -0.00"; exit 1; fi
	grep "^FAIL slow setup core_clk: slack -0.0000, below zero" $(CHECK_BUILD)/spare_summary_bad.log

# The power breakdown must stop on a per-instance table cut off in a line.
.PHONY: power-breakdown-bad
power-breakdown-bad:
	mkdir -p $(CHECK_BUILD)
	if $(PYTHON_EXE) scripts/power_breakdown.py --power tests/cases/power/truncated --activity none --netlist none \
	    --liberty $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	    > $(CHECK_BUILD)/power_breakdown_bad.log 2>&1; then \
	    echo "power_breakdown passed a truncated table"; exit 1; fi
	grep "instances.tsv:41: 3 fields, expected 6" $(CHECK_BUILD)/power_breakdown_bad.log

# starting utilization
# The floorplan's measure of the synthesized netlist, with the spare cells
# of the placement added, must be within the 46% that the core is sized for.
AREA_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
    $(foreach master,$(SRAM_MASTERS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(master).lef)
AREA_LIMIT := 46.00
AREA_RUN = python3 scripts/area_report.py $(foreach lef,$(AREA_LEFS),--lef $(lef)) --settings flow/settings.tcl \
    --def $(FLOW_BUILD)/8_place.def --limit $(AREA_LIMIT)

.PHONY: area area-bad

area: $(FLOW_BUILD)/8_place.odb
	mkdir -p $(CHECK_BUILD)
	$(AREA_RUN) --netlist $(FLOW_BUILD)/synth.v --floorplan-log $(FLOW_BUILD)/1_floorplan.log --units \
	    --scanned $(FLOW_BUILD)/6_scan_stitch.def \
	    $(if $(wildcard $(FLOW_BUILD)/13_eco.def),--backend $(FLOW_BUILD)/13_eco.def) | tee $(CHECK_BUILD)/area.txt

# The check must fail on the netlist with every plain flop placed twice, on
# a floorplan log whose figure differs from its own, on a netlist with cells
# of an unknown library and on a scanned layout with 5,000 more scan-enable
# buffers, each for its own reason.
AREA_BAD := $(CHECK_BUILD)/area_bad
define area_bad_case
	if $(AREA_RUN) $(1) > $(AREA_BAD)/$(2).log 2>&1; then echo "area: passed $(3)"; exit 1; fi
	grep -H "$(4)" $(AREA_BAD)/$(2).log
endef

area-bad: $(FLOW_BUILD)/8_place.odb
	mkdir -p $(AREA_BAD)
	python3 tests/cases/area_bad_inputs.py grown $(FLOW_BUILD)/synth.v $(AREA_BAD)/grown.v
	$(call area_bad_case,--netlist $(AREA_BAD)/grown.v,grown,a netlist with every flop placed twice,FAIL$(comma) starting utilization of the synthesized netlist)
	sed 's/starting utilization [0-9.]*%/starting utilization 44.00%/' $(FLOW_BUILD)/1_floorplan.log > $(AREA_BAD)/floorplan.log
	$(call area_bad_case,--netlist $(FLOW_BUILD)/synth.v --floorplan-log $(AREA_BAD)/floorplan.log,log,a floorplan log with another figure,FAIL$(comma) the floorplan gives 44.00%)
	python3 tests/cases/area_bad_inputs.py unknown $(FLOW_BUILD)/synth.v $(AREA_BAD)/unknown.v
	$(call area_bad_case,--netlist $(AREA_BAD)/unknown.v,unknown,a netlist with unknown cells,read as cells (4000 other_lib__nand2_1))
	python3 tests/cases/area_bad_inputs.py scan_tree $(FLOW_BUILD)/6_scan_stitch.def $(AREA_BAD)/scanned.def
	$(call area_bad_case,--netlist $(FLOW_BUILD)/synth.v --scanned $(AREA_BAD)/scanned.def,scanned,a scanned layout with 5$(comma)000 more buffers,FAIL$(comma) starting utilization of the scanned netlist)
include tests/scan/capture.mk
