# LOCKSTEP AGAINST RELEASE 1.0
# Every testbench run on rtl/ with the release 1.0 copy bound beside it on the
# same inputs. A run passes with the testbench passing and no port or listed
# register bank differing from release 1.0. The twin breaks the layer 2
# window load in a copy of rtl/ and must see the lockstep fail.
.PHONY: gating-lockstep gating-lockstep-bad gating-release-copy

GATING_DIR       := build/gating
# Runs that keep release 1.3's line-period bound, where no line start is
# held. lost_source and short_rows hold starts, which the cut-line repair
# sends later than release 1.0 did, so the testbench's model alone judges
# them.
GATING_TESTS     := workload bicubic idle weights_idle weights_stream core_reset apb_reset \
                    stream_errors small_frames shallow_shift regs
GATING_BAD_TESTS := workload
GATING_RELEASE   := $(sort $(wildcard tests/cases/release_1_0/*_r10.v))
GATING_CHECK     := tests/gating/lockstep_bind.sv tests/gating/lockstep_registers.svh
GATING_JOBS      := 4

# Run folder $(1) on the RTL files $(2).
define gating_files
	@mkdir -p $(1)
	@test -n "$(GATING_RELEASE)" || { echo "no release 1.0 copy in tests/cases/release_1_0"; exit 1; }
	@ls $(2) $(GATING_CHECK) tb/sr_model.sv tb/blondin_sr_tb.sv > /dev/null
	@printf '%s\n' $(2) $(wildcard rtl/sim/*.v) $(GATING_RELEASE) tb/sr_model.sv tb/blondin_sr_tb.sv \
	    +incdir+tests/gating tests/gating/lockstep_bind.sv > $(1)/files.f
endef

# One run. The stamp holds the run's seconds and is written only when the
# testbench and the lockstep both passed.
$(GATING_DIR)/%.pass: FORCE
	@rm -f $@
	@date +%s > $(basename $@).start
	$(call simulate,$(dir $@)files.f,blondin_sr_tb,1,+test=$(notdir $*) +period_ns=0.84175,$(basename $@).log)
	grep -q '^BENCH PASS' $(basename $@).log
	grep -q '^LOCKSTEP PASS [1-9]' $(basename $@).log
	@echo "$$(( $$(date +%s) - $$(cat $(basename $@).start) ))" > $@

# Verdict lines of the runs $(2) in folder $(1).
define gating_summary
	@for test in $(2); do \
	    printf '%-16s %5s s  %s\n' $$test "$$(cat $(1)/$$test.pass 2>/dev/null || echo -)" \
	        "$$(grep -h -E '^(BENCH|LOCKSTEP) (PASS|FAIL)' $(1)/$$test.log 2>/dev/null | tr '\n' ' ')"; \
	done
endef

gating-lockstep:
	rm -rf $(GATING_DIR)/lockstep
	$(call gating_files,$(GATING_DIR)/lockstep,$(RTL_FILES))
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(GATING_JOBS) --output-sync=target SIMULATION_THREADS=1 \
	    $(foreach test,$(GATING_TESTS),$(GATING_DIR)/lockstep/$(test).pass) || true; \
	echo "gating-lockstep: $(words $(GATING_TESTS)) runs took $$(( $$(date +%s) - start )) s"
	$(call gating_summary,$(GATING_DIR)/lockstep,$(GATING_TESTS))
	@for test in $(GATING_TESTS); do \
	    test -s $(GATING_DIR)/lockstep/$$test.pass || { echo "gating-lockstep: run $$test failed"; exit 1; }; \
	done

# The term dropped is the top edge mask of the oldest row word, so rows 0 to
# 2 take a stale or unknown word into l2_columns where release 1.0 takes zero.
# It is a line of the window data, not of the load enable, so it applies to
# the clock-gated feature store as well. The twin passes only with the
# broken bank and a port both reported and the run carried to its end.
GATING_BAD_DIR := $(GATING_DIR)/bad
GATING_BAD_RTL := $(patsubst rtl/%,$(GATING_BAD_DIR)/rtl/%,$(RTL_FILES))

gating-lockstep-bad:
	rm -rf $(GATING_BAD_DIR)
	@mkdir -p $(GATING_BAD_DIR)/rtl
	cp $(RTL_FILES) $(GATING_BAD_DIR)/rtl/
	sed -E 's/(f1_old_word[[:space:]]*&[[:space:]]*\{32\{)row_ok\[3\][[:space:]]*&[[:space:]]*(col_ok4\}\})/\1\2/' \
	    rtl/feature_store.v > $(GATING_BAD_DIR)/rtl/feature_store.v
	@if cmp -s rtl/feature_store.v $(GATING_BAD_DIR)/rtl/feature_store.v; then \
	    echo "gating-lockstep-bad: the edit matched nothing in rtl/feature_store.v"; exit 1; fi
	$(call gating_files,$(GATING_BAD_DIR),$(GATING_BAD_RTL))
	@if $(MAKE) --no-print-directory -k -j $(GATING_JOBS) --output-sync=target SIMULATION_THREADS=1 \
	    $(foreach test,$(GATING_BAD_TESTS),$(GATING_BAD_DIR)/$(test).pass); then \
	    echo "gating-lockstep-bad: the lockstep passed a broken layer 2 window"; exit 1; fi
	$(call gating_summary,$(GATING_BAD_DIR),$(GATING_BAD_TESTS))
	@for test in $(GATING_BAD_TESTS); do \
	    log=$(GATING_BAD_DIR)/$$test.log; \
	    grep -q '^LOCKSTEP FAIL [1-9]' $$log || { echo "gating-lockstep-bad: $$test has no lockstep failure"; exit 1; }; \
	    grep -q '^LOCKSTEP MISMATCH u_feature_store.l2_columns ' $$log || { echo "gating-lockstep-bad: $$test did not report l2_columns"; exit 1; }; \
	    grep -q -E '^lockstep: vout_[a-z]+ differed' $$log || { echo "gating-lockstep-bad: $$test did not report an output port"; exit 1; }; \
	done

# The committed release copy must match a fresh one from the release commit.
# It needs the release commit in the clone's history, so it is run by hand
# and not by CI, whose checkout may be shallow.
gating-release-copy:
	python3 tests/cases/release_1_0/generate.py --check
