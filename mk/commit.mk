# COMMIT AGAINST THE FRAME START
# A COMMIT write swept across the take at a frame start, on rtl/ and, as the
# failing twin, on the release 1.0 copy, where the take wins and the write
# is lost.
.PHONY: commit-race commit-race-bad

COMMIT_DIR     := build/commit
COMMIT_BENCH   := tests/commit/commit_race_tb.sv
COMMIT_RELEASE := $(sort $(wildcard tests/cases/release_1_0/*_r10.v))

commit-race:
	@mkdir -p $(COMMIT_DIR)/rtl
	@ls $(RTL_FILES) $(COMMIT_BENCH) > /dev/null
	printf '%s\n' $(RTL_FILES) $(wildcard rtl/sim/*.v) $(COMMIT_BENCH) > $(COMMIT_DIR)/rtl/files.f
	$(call simulate,$(COMMIT_DIR)/rtl/files.f,commit_race_tb,1,,$(COMMIT_DIR)/rtl/run.log)
	grep -q '^COMMIT PASS [1-9]' $(COMMIT_DIR)/rtl/run.log

# Release 1.0 must fail in a trial with the write at the take, and in no
# other kind of trial.
commit-race-bad:
	@mkdir -p $(COMMIT_DIR)/bad
	@test -n "$(COMMIT_RELEASE)" || { echo "no release 1.0 copy in tests/cases/release_1_0"; exit 1; }
	printf '%s\n' +define+COMMIT_DUT=blondin_sr_r10 $(COMMIT_RELEASE) $(COMMIT_BENCH) > $(COMMIT_DIR)/bad/files.f
	$(call simulate,$(COMMIT_DIR)/bad/files.f,commit_race_tb,1,,$(COMMIT_DIR)/bad/run.log)
	@if grep -q '^COMMIT PASS' $(COMMIT_DIR)/bad/run.log; then \
	    echo "commit-race-bad: release 1.0 passed"; exit 1; fi
	grep -q '^COMMIT FAIL [1-9]' $(COMMIT_DIR)/bad/run.log
	grep -q '^COMMIT MISS .*write at the take' $(COMMIT_DIR)/bad/run.log
	@if grep '^COMMIT MISS' $(COMMIT_DIR)/bad/run.log | grep -v 'write at the take'; then \
	    echo "commit-race-bad: release 1.0 failed for another reason"; exit 1; fi
