# RELEASE 1.4 OWN CHECKS
# The own checks of mk/checks.mk, mk/views.mk, mk/gating.mk and mk/commit.mk
# on the cut-line ECO in ECO_DIR, each called with the ECO's views, patched
# sources and list of spares in use, and their failing twins. Where a base
# twin cannot reach the repair, a twin of its own damages the repair. None of
# these targets builds the ECO or the layout, so a missing input fails the
# check.
ECO_CHECKS := scan-shift fourstate power-ratio sram-enables slvt-share utilization clock-report hold-cells \
              check-floorplan-final views-check abstract-compare gating-lockstep commit-race
ECO_OWN_DIR      := $(ECO_DIR)/owncheck
ECO_VIEW_DIR     := $(ECO_DIR)/views
ECO_REPAIR_CELLS := $(ECO_DIR)/repair_cells.txt
ECO_POWER_TB     := $(ECO_SRC)/tb/sr_model.sv $(ECO_SRC)/tb/blondin_sr_tb.sv
ECO_SIM_MODELS   := $(ECO_OWN_DIR)/cells/asap7_ss_cells.v $(addprefix $(ECO_SRC)/rtl/sim/,$(notdir $(wildcard rtl/sim/*.v)))

# Release 1.4 bounds beside the specification's ratios.
ECO_IDLE_MAX_MW    := 0.85
ECO_BICUBIC_MAX_MW := 3.55
ECO_FULL_MAX_MW    := 15.70
ECO_CEILINGS       := POWER_IDLE_MAX_MW=$(ECO_IDLE_MAX_MW) POWER_BICUBIC_MAX_MW=$(ECO_BICUBIC_MAX_MW) \
                      POWER_FULL_MAX_MW=$(ECO_FULL_MAX_MW)

# BUILD_DIR only keeps the layout tool's logs out of build/blondin_sr, in a
# folder that no layout target names.
ECO_VIEWS := OWN_DIR=$(ECO_OWN_DIR) OWN_NETLIST=$(ECO_VIEW_DIR)/$(DESIGN).v OWN_DEF=$(ECO_FINAL_DEF) \
             OWN_SPEF=$(ECO_VIEW_DIR)/$(DESIGN)_slow.spef BUILD_DIR=$(ECO_OWN_DIR)/layout \
             SIM_MODELS="$(ECO_SIM_MODELS)" POWER_TB="$(ECO_POWER_TB)" POWER_CEILINGS="$(ECO_CEILINGS)"

# Sub-makes read the same makefile as this one.
ECO_MAKE_FLAGS := --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: eco-own-checks eco-own-checks-bad $(addprefix eco-,$(ECO_CHECKS)) $(addsuffix -bad,$(addprefix eco-,$(ECO_CHECKS)))

# One after another, because the power and SRAM enable checks share their
# simulations. Every check runs whatever the others gave.
define eco_run_all
	@failed=""; \
	for check in $(1); do \
	    start=$$(date +%s); \
	    if $(MAKE) $(ECO_MAKE_FLAGS) $$check; then verdict=pass; else verdict=FAIL; failed="$$failed $$check"; fi; \
	    echo "$$(date +%T) $$verdict $$check after $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
endef

eco-own-checks:
	$(call eco_run_all,$(addprefix eco-,$(ECO_CHECKS)))

eco-own-checks-bad:
	$(call eco_run_all,$(addsuffix -bad,$(addprefix eco-,$(ECO_CHECKS))))

# Inputs that a check reads
define eco_require
	@for file in $(1); do \
	    if [ ! -s $$file ]; then echo "$@: $$file is missing"; exit 1; fi; done
endef

# SCAN SHIFT
# The trace reads the list of spares in use from SCAN_SPARES_IN_USE, so the
# base recipes and twins run unchanged. The two repair flops must be off
# every chain, and every other flop but the unused spares on one.
ECO_SCAN_ENV   := SCAN_SPARES_IN_USE=$(ECO_REPAIR_CELLS)
ECO_REPAIR_DFF := spare_ch2s0_dff0

eco-scan-shift: $(ECO_STAMP)
	$(call eco_require,$(ECO_REPAIR_CELLS))
	$(ECO_SCAN_ENV) $(MAKE) $(ECO_MAKE_FLAGS) scan-shift $(ECO_VIEWS)
	grep -A 2 '^[0-9]* spare flops in use' $(ECO_OWN_DIR)/scan/trace.log

# The base twins, then the timers' repair flop made a scan flop and stitched
# into chain 5, which still traces and shifts.
eco-scan-shift-bad: $(ECO_STAMP)
	$(call eco_require,$(ECO_REPAIR_CELLS))
	$(ECO_SCAN_ENV) $(MAKE) $(ECO_MAKE_FLAGS) scan-shift-bad $(ECO_VIEWS)
	@mkdir -p $(ECO_OWN_DIR)/scan_bad
	python3 scripts/scan_shift.py damage $(ECO_VIEW_DIR)/$(DESIGN).v $(ECO_OWN_DIR)/scan_bad/in_use.v \
	    --kind in-use --spare $(ECO_REPAIR_DFF)
	if $(ECO_SCAN_ENV) $(MAKE) $(ECO_MAKE_FLAGS) scan-shift $(filter-out OWN_NETLIST=%,$(ECO_VIEWS)) \
	    OWN_NETLIST=$(ECO_OWN_DIR)/scan_bad/in_use.v SCAN_DIR=$(ECO_OWN_DIR)/scan_bad/in_use; then \
	    echo "scan-shift passed a netlist with a repair flop on a chain"; exit 1; fi
	grep -q '^FAIL chain 5 holds the spare flop in use $(ECO_REPAIR_DFF)' $(ECO_OWN_DIR)/scan_bad/in_use/trace.log

# FOUR-STATE RUN
# The patched RTL, with a monitor bound into the output store that samples
# the repair's two registers as the bench samples the control outputs. Both
# have no reset of their own and are cleared through their data logic.
ECO_FOURSTATE_MONITOR := scripts/repair_registers.sv
ECO_FOURSTATE_DIR     ?= $(ECO_OWN_DIR)/fourstate
ECO_FOURSTATE_RTL     ?= $(ECO_RTL)
ECO_FOURSTATE_BAD     := $(ECO_OWN_DIR)/fourstate_bad

eco-fourstate: $(ECO_STAMP)
	$(MAKE) $(ECO_MAKE_FLAGS) fourstate FOURSTATE_DIR=$(ECO_FOURSTATE_DIR) \
	    FOURSTATE_RTL="$(ECO_FOURSTATE_RTL) $(ECO_FOURSTATE_MONITOR)"
	@grep -h '^REPAIR REGISTER' $(ECO_FOURSTATE_DIR)/seed1.log
	$(foreach seed,$(FOURSTATE_SEEDS),grep -q '^REPAIR REGISTERS PASS' $(ECO_FOURSTATE_DIR)/seed$(seed).log;)

# $(1) run folder, $(2) damaged copy of the patched output store
define eco_fourstate_twin
	if $(MAKE) $(ECO_MAKE_FLAGS) eco-fourstate ECO_FOURSTATE_DIR=$(1) \
	    ECO_FOURSTATE_RTL="$(filter-out $(ECO_SRC)/rtl/output_store.v,$(ECO_RTL)) $(2)"; then \
	    echo "fourstate passed the damaged copy $(2)"; exit 1; fi

endef

# The base twins' sender reset and odd gate enable, then the two repair
# registers left without the term that reset clears them by: fire_one
# loaded only when an even timer fires next cycle, and odd_ending without
# send_active. The bench's own outputs stay known in the last case, so only
# the monitor sees it. Dropping live_next from fire_one is no such case,
# because fire_one is then still cleared through even_armed.
eco-fourstate-bad: $(ECO_STAMP)
	@mkdir -p $(ECO_FOURSTATE_BAD)
	python3 tests/fourstate/drop_reset.py $(ECO_SRC)/rtl/output_store.v send_active $(ECO_FOURSTATE_BAD)/output_store.v
	$(call eco_fourstate_twin,$(ECO_FOURSTATE_BAD)/send,$(ECO_FOURSTATE_BAD)/output_store.v)
	sed -E 's/^( *odd_load +<= ).*;$$/\1odd_load;/' $(ECO_SRC)/rtl/output_store.v > $(ECO_FOURSTATE_BAD)/output_store_gate.v
	@if cmp -s $(ECO_SRC)/rtl/output_store.v $(ECO_FOURSTATE_BAD)/output_store_gate.v; then \
	    echo "eco-fourstate-bad: the edit of the odd line gate's enable matched nothing"; exit 1; fi
	$(call eco_fourstate_twin,$(ECO_FOURSTATE_BAD)/gate,$(ECO_FOURSTATE_BAD)/output_store_gate.v)
	grep -q '^GATE ENABLE UNKNOWN .*u_gate_odd' $(ECO_FOURSTATE_BAD)/gate/seed1.log
	sed -E 's/^( *)fire_one +<= live_next & (.*);$$/\1if (even_next)\n\1    fire_one <= \2;/' \
	    $(ECO_SRC)/rtl/output_store.v > $(ECO_FOURSTATE_BAD)/output_store_fire.v
	@if cmp -s $(ECO_SRC)/rtl/output_store.v $(ECO_FOURSTATE_BAD)/output_store_fire.v; then \
	    echo "eco-fourstate-bad: the edit of fire_one matched nothing"; exit 1; fi
	$(call eco_fourstate_twin,$(ECO_FOURSTATE_BAD)/fire,$(ECO_FOURSTATE_BAD)/output_store_fire.v)
	grep -q '^REPAIR REGISTER u_output_store.fire_one: [0-9]* samples, [1-9]' $(ECO_FOURSTATE_BAD)/fire/seed1.log
	sed -E 's/^( *odd_ending +<= )send_active & /\1/' $(ECO_SRC)/rtl/output_store.v > $(ECO_FOURSTATE_BAD)/output_store_ending.v
	@if cmp -s $(ECO_SRC)/rtl/output_store.v $(ECO_FOURSTATE_BAD)/output_store_ending.v; then \
	    echo "eco-fourstate-bad: the edit of odd_ending matched nothing"; exit 1; fi
	$(call eco_fourstate_twin,$(ECO_FOURSTATE_BAD)/ending,$(ECO_FOURSTATE_BAD)/output_store_ending.v)
	grep -q '^REPAIR REGISTER u_output_store.odd_ending: [0-9]* samples, [1-9]' $(ECO_FOURSTATE_BAD)/ending/seed1.log

# POWER RATIO AND SRAM ENABLES
# The base windows, run with the patched testbench on the ECO netlist.
eco-power-ratio: $(ECO_STAMP)
	$(MAKE) $(ECO_MAKE_FLAGS) power-ratio $(ECO_VIEWS)

# Bicubic-only activity as idle must miss the idle bound in mW. Full load
# without its blanking part, and the blanking window as bicubic-only, must
# miss the full-load and bicubic-only bounds in mW while both ratios pass.
ECO_POWER_DIR   := $(ECO_OWN_DIR)/power
ECO_POWER_LOG   := $(ECO_OWN_DIR)/layout/logs/power_ratio.log
ECO_BAD_WINDOWS := full=$(ECO_POWER_DIR)/full_active.vcd:1 bicubic=$(ECO_POWER_DIR)/full_blank.vcd \
                   idle=$(ECO_POWER_DIR)/idle.vcd idle=$(ECO_POWER_DIR)/idle_lost.vcd

eco-power-ratio-bad: $(ECO_STAMP)
	$(MAKE) $(ECO_MAKE_FLAGS) power-ratio-bad $(ECO_VIEWS)
	grep -E '^FAIL idle +standard cells [0-9.]+ mW, limit $(ECO_IDLE_MAX_MW) mW' $(ECO_POWER_LOG)
	if $(MAKE) $(ECO_MAKE_FLAGS) power-ratio $(ECO_VIEWS) POWER_WINDOWS="$(ECO_BAD_WINDOWS)"; then \
	    echo "power-ratio passed full load without blanking and blanking as bicubic-only"; exit 1; fi
	grep -E '^FAIL full +standard cells [0-9.]+ mW, limit $(ECO_FULL_MAX_MW) mW' $(ECO_POWER_LOG)
	grep -E '^FAIL bicubic +standard cells [0-9.]+ mW, limit $(ECO_BICUBIC_MAX_MW) mW' $(ECO_POWER_LOG)
	grep -E '^PASS (bicubic|idle) .* of full load' $(ECO_POWER_LOG)

eco-sram-enables: $(ECO_STAMP)
	$(MAKE) $(ECO_MAKE_FLAGS) sram-enables $(ECO_VIEWS)

eco-sram-enables-bad: $(ECO_STAMP)
	$(MAKE) $(ECO_MAKE_FLAGS) sram-enables-bad $(ECO_VIEWS)

# SLVT SHARE AND UTILIZATION
eco-slvt-share:
	$(MAKE) $(ECO_MAKE_FLAGS) slvt-share $(ECO_VIEWS)

eco-slvt-share-bad:
	$(MAKE) $(ECO_MAKE_FLAGS) slvt-share-bad $(ECO_VIEWS)

# The ECO has no floorplan of its own, so its final DEF is read. Nothing was
# added or resized, and its core must still be the frozen one.
eco-utilization:
	$(MAKE) $(ECO_MAKE_FLAGS) utilization $(ECO_VIEWS) UTILIZATION_DEF=$(ECO_FINAL_DEF)

eco-utilization-bad:
	$(MAKE) $(ECO_MAKE_FLAGS) utilization-bad $(ECO_VIEWS) UTILIZATION_DEF=$(ECO_FINAL_DEF)

# CLOCK REPORT
# The base target depends on the frozen final database, so the script is
# called here on the ECO's, from the folder that ECO_CLOCK_DIR names. Each
# repair flop is set against its leaf, which must clock registers of its
# repair group: the timers' flop the even timers', the sender's flop the
# sender's.
ECO_CLOCK_DIR    ?= $(ECO_DIR)
ECO_CLOCK_REPAIR ?= spare_ch2s0_dff0 timers spare_ch3s3_dff0 sender
ECO_CLOCK_BAD    := $(ECO_OWN_DIR)/clock_bad

eco-clock-report: private BUILD_DIR := $(ECO_CLOCK_DIR)
eco-clock-report:
	$(call eco_require,$(ECO_CLOCK_DIR)/final.odb)
	$(call layout_script,scripts/clock_report.tcl,BUILD_DIR=$(ECO_CLOCK_DIR) CLOCK_REPAIR="$(ECO_CLOCK_REPAIR)",clock_report)
	@grep -A 8 '^Repair flops against' $(ECO_CLOCK_DIR)/reports/clock_final.rpt

# Release 1.3's database, whose spare flops are clocked from a tie cell, and
# the ECO's with the two leaves swapped.
eco-clock-report-bad:
	rm -rf $(ECO_CLOCK_BAD)
	@mkdir -p $(ECO_CLOCK_BAD)/base $(ECO_CLOCK_BAD)/swapped
	ln -s $(abspath $(FINAL_DB)) $(ECO_CLOCK_BAD)/base/final.odb
	if $(MAKE) $(ECO_MAKE_FLAGS) eco-clock-report ECO_CLOCK_DIR=$(ECO_CLOCK_BAD)/base; then \
	    echo "clock-report found the repair flops clocked in release 1.3's database"; exit 1; fi
	grep 'spare_ch2s0_dff0 is not clocked through a buffer' $(ECO_CLOCK_BAD)/base/logs/clock_report.log
	ln -s $(abspath $(ECO_CLOCK_DIR))/final.odb $(ECO_CLOCK_BAD)/swapped/final.odb
	if $(MAKE) $(ECO_MAKE_FLAGS) eco-clock-report ECO_CLOCK_DIR=$(ECO_CLOCK_BAD)/swapped \
	    ECO_CLOCK_REPAIR="spare_ch2s0_dff0 sender spare_ch3s3_dff0 timers"; then \
	    echo "clock-report passed the repair flops against each other's leaf"; exit 1; fi
	grep 'spare_ch2s0_dff0 is clocked from the leaf of .* which clocks no register of the sender' \
	    $(ECO_CLOCK_BAD)/swapped/logs/clock_report.log

# HOLD CELLS
eco-hold-cells:
	$(MAKE) $(ECO_MAKE_FLAGS) hold-cells $(ECO_VIEWS)

eco-hold-cells-bad:
	$(MAKE) $(ECO_MAKE_FLAGS) hold-cells-bad $(ECO_VIEWS)

# FINAL FLOORPLAN
# The spares that the ECO lists as in use leave the tie rules and are
# counted apart. The twins are the base's damaged layout, and the list
# without the timers' repair flop.
ECO_SPARES_IN_USE ?= $(ECO_REPAIR_CELLS)
ECO_FLOORPLAN_LOG := $(ECO_OWN_DIR)/layout/logs/check_floorplan_final.log
ECO_FLOORPLAN_BAD := $(ECO_OWN_DIR)/floorplan_bad

eco-check-floorplan-final: private BUILD_DIR := $(ECO_OWN_DIR)/layout
eco-check-floorplan-final:
	$(call eco_require,$(ECO_FINAL_DEF) $(ECO_SPARES_IN_USE))
	$(call layout_script,scripts/check_floorplan.tcl,CHECK_DEF=$(ECO_FINAL_DEF) CHECK_SPARES_IN_USE=$(ECO_SPARES_IN_USE),check_floorplan_final)
	@grep -E '^(PASS|FAIL) (spares in use|spare ties)' $(ECO_FLOORPLAN_LOG)

eco-check-floorplan-final-bad:
	@mkdir -p $(ECO_FLOORPLAN_BAD)
	if CHECK_DAMAGE=tests/cases/floorplan_bad.tcl $(MAKE) $(ECO_MAKE_FLAGS) eco-check-floorplan-final; then \
	    echo "check-floorplan-final passed a damaged ECO layout"; exit 1; fi
	grep -v -x -F $(ECO_REPAIR_DFF) $(ECO_REPAIR_CELLS) > $(ECO_FLOORPLAN_BAD)/repair_cells.txt
	if $(MAKE) $(ECO_MAKE_FLAGS) eco-check-floorplan-final ECO_SPARES_IN_USE=$(ECO_FLOORPLAN_BAD)/repair_cells.txt; then \
	    echo "check-floorplan-final passed a spare in use missing from the list"; exit 1; fi
	grep -q '^FAIL spare ties: .*$(ECO_REPAIR_DFF)' $(ECO_FLOORPLAN_LOG)

# VIEWS READ-BACK
eco-views-check:
	$(MAKE) $(ECO_MAKE_FLAGS) views-check CHECK_BUILD=$(ECO_DIR) CHECK_DIR=$(ECO_OWN_DIR)/views-check

eco-views-check-bad:
	$(MAKE) $(ECO_MAKE_FLAGS) views-check-bad CHECK_BUILD=$(ECO_DIR) CHECK_DIR=$(ECO_OWN_DIR)/views-check \
	    BAD_DIR=$(ECO_OWN_DIR)/views-check-bad

# ABSTRACT AGAINST RELEASE 1.3
# A metal-only ECO keeps the abstract, so it is held to release 1.3's from
# the same run.
ECO_ABSTRACT_REFERENCE ?= $(BUILD_DIR)/views/$(DESIGN).lef
ECO_ABSTRACT           := ABSTRACT_NEW=$(ECO_VIEW_DIR)/$(DESIGN).lef ABSTRACT_REFERENCE=$(ECO_ABSTRACT_REFERENCE) \
                          ABSTRACT_DIR=$(ECO_OWN_DIR)/abstract-compare

eco-abstract-compare:
	$(call eco_require,$(ECO_VIEW_DIR)/$(DESIGN).lef $(ECO_ABSTRACT_REFERENCE))
	$(MAKE) $(ECO_MAKE_FLAGS) abstract-compare $(ECO_ABSTRACT)

eco-abstract-compare-bad:
	$(call eco_require,$(ECO_VIEW_DIR)/$(DESIGN).lef $(ECO_ABSTRACT_REFERENCE))
	$(MAKE) $(ECO_MAKE_FLAGS) abstract-compare-bad $(ECO_ABSTRACT)

# LOCKSTEP AGAINST RELEASE 1.0
# The patched RTL and testbench against release 1.0, in the runs that keep
# release 1.3's line-period bound, where the repair holds no line start.
# The runs that hold starts are checked against the testbench's model in
# the ECO's bench alone.
ECO_LOCKSTEP_TESTS ?= $(filter-out lost_source,$(GATING_TESTS))
ECO_MODEL_TESTS    ?= $(filter-out $(ECO_LOCKSTEP_TESTS),$(GATING_TESTS)) short_rows
ECO_GATING_DIR     := $(ECO_OWN_DIR)/gating
ECO_GATING_BAD     := $(ECO_GATING_DIR)/bad

# Run folder $(1) on the RTL files $(2), with the patched testbench.
define eco_gating_files
	@mkdir -p $(1)
	@test -n "$(GATING_RELEASE)" || { echo "no release 1.0 copy in tests/cases/release_1_0"; exit 1; }
	@ls $(2) $(GATING_CHECK) $(ECO_POWER_TB) > /dev/null
	@printf '%s\n' $(2) $(wildcard rtl/sim/*.v) $(GATING_RELEASE) $(ECO_POWER_TB) \
	    +incdir+tests/gating tests/gating/lockstep_bind.sv > $(1)/files.f
endef

eco-gating-lockstep: $(ECO_STAMP)
	rm -rf $(ECO_GATING_DIR)/lockstep
	$(call eco_gating_files,$(ECO_GATING_DIR)/lockstep,$(ECO_RTL))
	$(MAKE) $(ECO_MAKE_FLAGS) -k -j $(GATING_JOBS) --output-sync=target SIMULATION_THREADS=1 GATING_DIR=$(ECO_GATING_DIR) \
	    $(foreach test,$(ECO_LOCKSTEP_TESTS),$(ECO_GATING_DIR)/lockstep/$(test).pass) || true
	$(call gating_summary,$(ECO_GATING_DIR)/lockstep,$(ECO_LOCKSTEP_TESTS))
	@echo "eco-gating-lockstep: $(ECO_MODEL_TESTS) are left to the testbench's model"
	@for test in $(ECO_LOCKSTEP_TESTS); do \
	    test -s $(ECO_GATING_DIR)/lockstep/$$test.pass || { echo "eco-gating-lockstep: run $$test failed"; exit 1; }; \
	done

# The base twin's broken layer 2 window, in a copy of the patched RTL.
ECO_GATING_BAD_RTL := $(patsubst $(ECO_SRC)/rtl/%,$(ECO_GATING_BAD)/rtl/%,$(ECO_RTL))

eco-gating-lockstep-bad: $(ECO_STAMP)
	rm -rf $(ECO_GATING_BAD)
	@mkdir -p $(ECO_GATING_BAD)/rtl
	cp $(ECO_RTL) $(ECO_GATING_BAD)/rtl/
	sed -E 's/(f1_old_word[[:space:]]*&[[:space:]]*\{32\{)row_ok\[3\][[:space:]]*&[[:space:]]*(col_ok4\}\})/\1\2/' \
	    $(ECO_SRC)/rtl/feature_store.v > $(ECO_GATING_BAD)/rtl/feature_store.v
	@if cmp -s $(ECO_SRC)/rtl/feature_store.v $(ECO_GATING_BAD)/rtl/feature_store.v; then \
	    echo "eco-gating-lockstep-bad: the edit matched nothing in feature_store.v"; exit 1; fi
	$(call eco_gating_files,$(ECO_GATING_BAD),$(ECO_GATING_BAD_RTL))
	@if $(MAKE) $(ECO_MAKE_FLAGS) -k -j $(GATING_JOBS) --output-sync=target SIMULATION_THREADS=1 GATING_DIR=$(ECO_GATING_DIR) \
	    $(foreach test,$(GATING_BAD_TESTS),$(ECO_GATING_BAD)/$(test).pass); then \
	    echo "eco-gating-lockstep-bad: the lockstep passed a broken layer 2 window"; exit 1; fi
	$(call gating_summary,$(ECO_GATING_BAD),$(GATING_BAD_TESTS))
	@for test in $(GATING_BAD_TESTS); do \
	    log=$(ECO_GATING_BAD)/$$test.log; \
	    grep -q '^LOCKSTEP FAIL [1-9]' $$log || { echo "eco-gating-lockstep-bad: $$test has no lockstep failure"; exit 1; }; \
	    grep -q '^LOCKSTEP MISMATCH u_feature_store.l2_columns ' $$log || { echo "eco-gating-lockstep-bad: $$test did not report l2_columns"; exit 1; }; \
	    grep -q -E '^lockstep: vout_[a-z]+ differed' $$log || { echo "eco-gating-lockstep-bad: $$test did not report an output port"; exit 1; }; \
	done

# COMMIT AGAINST THE FRAME START
# On the patched RTL. The twin is the base's release 1.0 copy, which the
# ECO does not touch.
eco-commit-race: $(ECO_STAMP)
	@mkdir -p $(ECO_OWN_DIR)/commit
	printf '%s\n' $(ECO_RTL) $(wildcard rtl/sim/*.v) $(COMMIT_BENCH) > $(ECO_OWN_DIR)/commit/files.f
	$(call simulate,$(ECO_OWN_DIR)/commit/files.f,commit_race_tb,1,,$(ECO_OWN_DIR)/commit/run.log)
	grep -q '^COMMIT PASS [1-9]' $(ECO_OWN_DIR)/commit/run.log

eco-commit-race-bad:
	$(MAKE) $(ECO_MAKE_FLAGS) commit-race-bad COMMIT_DIR=$(ECO_OWN_DIR)/commit
