# bench of the patched design

.PHONY: eco1-bench eco1-rec-lost-bad

eco1-bench: eco1-src
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/flrx_eco1.toml -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff/eco1-bench

# rec_lost on inputs that must fail
# The release 1.2 RTL counts only the packet being copied, so all 11 resets of
# the run miss. The uncounted cut takes a packet as gone once its first beat is
# presented, so the two resets with the port idle pass and the other nine miss.
REC_LOST_BAD := build/flrx_eco1/rec_lost_bad
REC_LOST_TIMEOUT ?= 1800
REC_LOST_BENCH := tb/axil_checker.sv tb/axis_checker.sv tb/stop_checker.sv tb/flrx_tb.sv
REC_LOST_MISS := ^MISS .*rec_lost reset [0-9]* (.*): LOST rose by

define rec_lost_copy
	mkdir -p $(REC_LOST_BAD)/$(1)
	cp -r rtl tb $(REC_LOST_BAD)/$(1)/
	for patch in $(2); do patch -d $(REC_LOST_BAD)/$(1) -p1 --batch --no-backup-if-mismatch < $$patch; done
endef

eco1-rec-lost-bad:
	@test -n "$(SIM_RUN)" -a -n "$(SIM_TOP)" || { echo "rec_lost: the simulator is not defined"; exit 1; }
	rm -rf $(REC_LOST_BAD)
	$(call rec_lost_copy,release_1.2,eco/tb.patch)
	$(call rec_lost_copy,uncounted_cut,eco/rtl.patch eco/tb.patch tests/cases/rec_lost/uncounted_cut.patch)
	verdict=0; \
	for entry in release_1.2:11 uncounted_cut:9; do \
	    copy=$${entry%%:*}; \
	    want=$${entry##*:}; \
	    dir=$(REC_LOST_BAD)/$$copy; \
	    timeout $(REC_LOST_TIMEOUT) $(SIM_RUN) -f tests/xcheck/files.f $$dir/rtl/*.sv $(addprefix $$dir/,$(REC_LOST_BENCH)) \
	        $(SIM_TOP) flrx_tb +test=rec_lost +period_ns=12.0 > $$dir.log 2>&1 || true; \
	    grep '$(REC_LOST_MISS)' $$dir.log | sed "s/^/$$copy: /" || true; \
	    found=$$(grep -c '$(REC_LOST_MISS)' $$dir.log || true); \
	    last=$$(grep '^BENCH ' $$dir.log | tail -1 || true); \
	    if [ "$$last" = "BENCH PASS" ]; then \
	        echo "rec_lost passed on $$copy"; verdict=1; \
	    elif [ -z "$$last" ]; then \
	        echo "rec_lost did not finish on $$copy"; verdict=1; \
	    elif [ "$$found" -ne "$$want" ]; then \
	        echo "rec_lost on $$copy: $$found resets missed LOST, expected $$want"; verdict=1; \
	    else \
	        echo "rec_lost on $$copy: $$last, $$found resets missed LOST, as expected"; \
	    fi; \
	done; \
	exit $$verdict
