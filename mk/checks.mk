# OWN CHECKS
# What sign-off does not measure: scan shift through every chain, four-state
# reset, the idle and bicubic-only power ratios, the SRAM enables by mode,
# the SLVT share and the utilization at the floorplan. Each has a -bad twin
# that must fail. The power ratio and SRAM enables are judged at both grades,
# and the fast grade's static drop is judged here too, since sign-off prices
# the SRAMs at the standard clock.
.PHONY: own-checks own-checks-bad scan-shift scan-shift-bad fourstate fourstate-bad \
        power-ratio power-ratio-bad power-breakdown power-breakdown-bad sram-enables sram-enables-bad slvt-share slvt-share-bad utilization utilization-bad \
        power-ratio-fast power-ratio-fast-bad sram-enables-fast sram-enables-fast-bad drop-fast drop-fast-bad FORCE

# Fast-grade checks and their twins, for the sign-off steps
GRADE_OWN_STEPS := power-ratio-fast sram-enables-fast drop-fast power-ratio-fast-bad sram-enables-fast-bad drop-fast-bad

OWN_DIR     := build/owncheck
CELL_MODELS := $(OWN_DIR)/cells/asap7_ss_cells.v
SIM_MODELS  := $(CELL_MODELS) $(wildcard rtl/sim/*.v)

# Netlist, DEF and parasitics of the final views once they are newer than the
# placement, else of the placement with estimated parasitics. The checks
# judge what the build holds and never rebuild the layout, so none of them
# depends on a layout target.
VIEW_DIR := $(BUILD_DIR)/views
ifeq ($(shell test $(VIEW_DIR)/$(DESIGN).v -nt $(PLACED_DB) && echo final),final)
OWN_NETLIST ?= $(VIEW_DIR)/$(DESIGN).v
OWN_DEF     ?= $(FINAL_DEF)
OWN_SPEF    ?= $(VIEW_DIR)/$(DESIGN)_slow.spef
else
OWN_NETLIST ?= $(OWN_DIR)/placed.v
OWN_DEF     ?= $(PLACED_DEF)
OWN_SPEF    ?=
endif

# The placed netlist is written again whenever the placed database changes.
# A stamp of its time stands in for the database, whose rule reaches back
# through the whole flow.
$(OWN_DIR)/placed.stamp: FORCE
	@mkdir -p $(@D)
	@ls -l --time-style=full-iso $(PLACED_DB) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(OWN_DIR)/placed.v: $(OWN_DIR)/placed.stamp
	$(call export_netlist,$(PLACED_DB),$@)

FORCE:

own-checks: scan-shift fourstate power-ratio sram-enables slvt-share utilization

own-checks-bad: scan-shift-bad fourstate-bad power-ratio-bad sram-enables-bad slvt-share-bad utilization-bad

# Cell models from the slow Liberty files, which cover all three thresholds.
# The clock gate has no function there and comes from rtl/sim.
$(CELL_MODELS): $(LIB_SS)
	@mkdir -p $(@D)
	yosys -q -p "$(foreach lib,$(filter $(LIB_DIR)/asap7sc7p5t_%,$(LIB_SS)),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

scan-shift: SCAN_DIR ?= $(OWN_DIR)/scan
scan-shift: $(OWN_NETLIST) $(CELL_MODELS)
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_shift.py trace $(OWN_NETLIST) $(SCAN_DIR)/chains.txt | tee $(SCAN_DIR)/trace.log
	printf '%s\n' $(SIM_MODELS) $(OWN_NETLIST) tests/scan/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	$(call simulate,$(SCAN_DIR)/files.f,scan_shift_tb,1,+chains=$(SCAN_DIR)/chains.txt +seed=1,$(SCAN_DIR)/shift.log)
	grep -q '^SCAN PASS' $(SCAN_DIR)/shift.log

# Spare flops are plain flops and stay off the chains. The last two faults
# must fail for that reason: a spare flop on a chain, and a scan flop on none.
scan-shift-bad: $(OWN_NETLIST)
	@mkdir -p $(OWN_DIR)/scan_bad
	for kind in link enable spare loose; do \
	    python3 scripts/scan_shift.py damage $(OWN_NETLIST) $(OWN_DIR)/scan_bad/$$kind.v --kind $$kind; \
	    if $(MAKE) scan-shift OWN_NETLIST=$(OWN_DIR)/scan_bad/$$kind.v SCAN_DIR=$(OWN_DIR)/scan_bad/$$kind; then \
	        echo "scan-shift passed a netlist with a $$kind fault"; exit 1; fi; \
	done
	grep -q '^FAIL chain .* spare_damage_dff0 .*no scan flop' $(OWN_DIR)/scan_bad/spare/trace.log
	grep -q '^FAIL 1 scan flops are on no chain' $(OWN_DIR)/scan_bad/loose/trace.log

# HOLD CELLS
# Hold cells of the final netlist by the endpoint they feed. Release 2.0, like
# release 1.3, allows no more than release 1.0 had, and every cell must be
# classed.
.PHONY: hold-cells hold-cells-bad

HOLD_CELL_LIMIT := 3510

hold-cells: HOLD_DIR ?= $(OWN_DIR)/hold_cells
hold-cells: $(OWN_NETLIST) $(LIB_SS)
	@mkdir -p $(HOLD_DIR)
	python3 scripts/hold_cells.py check $(OWN_NETLIST) --liberty $(LIB_SS) --crossings signoff/$(DESIGN).toml \
	    --limit $(HOLD_CELL_LIMIT) | tee $(HOLD_DIR)/hold_cells.txt

# Both faults must fail: hold cells added on scan inputs until one is over
# the limit, and one hold cell that drives nothing.
hold-cells-bad: $(OWN_NETLIST)
	@mkdir -p $(OWN_DIR)/hold_bad
	for kind in extra loose; do \
	    python3 scripts/hold_cells.py damage $(OWN_NETLIST) $(OWN_DIR)/hold_bad/$$kind.v --kind $$kind --limit $(HOLD_CELL_LIMIT); \
	    if $(MAKE) hold-cells OWN_NETLIST=$(OWN_DIR)/hold_bad/$$kind.v HOLD_DIR=$(OWN_DIR)/hold_bad/$$kind; then \
	        echo "hold-cells passed a netlist with $$kind hold cells"; exit 1; fi; \
	done
	grep -q '^FAIL hold cells: .* above the limit' $(OWN_DIR)/hold_bad/extra/hold_cells.txt
	grep -q '^FAIL hold cells: .* feed no register' $(OWN_DIR)/hold_bad/loose/hold_cells.txt

FOURSTATE_DIR   ?= $(OWN_DIR)/fourstate
FOURSTATE_RTL   ?= $(RTL_FILES)
FOURSTATE_SEEDS := 1 2 3
FOURSTATE_ARGS  ?=

fourstate:
	@mkdir -p $(FOURSTATE_DIR)
	printf '%s\n' $(FOURSTATE_RTL) $(wildcard rtl/sim/*.v) tests/fourstate/fourstate_tb.sv > $(FOURSTATE_DIR)/files.f
	$(foreach seed,$(FOURSTATE_SEEDS),$(call simulate,$(FOURSTATE_DIR)/files.f,fourstate_tb,$(seed),+seed=$(seed)$(if $(FOURSTATE_ARGS), $(FOURSTATE_ARGS)),$(FOURSTATE_DIR)/seed$(seed).log))
	$(foreach seed,$(FOURSTATE_SEEDS),grep -q '^FOURSTATE PASS' $(FOURSTATE_DIR)/seed$(seed).log;)

fourstate-bad:
	@mkdir -p $(OWN_DIR)/fourstate_bad
	python3 tests/fourstate/drop_reset.py rtl/output_store.v send_active $(OWN_DIR)/fourstate_bad/output_store.v
	if $(MAKE) fourstate FOURSTATE_DIR=$(OWN_DIR)/fourstate_bad/run \
	    FOURSTATE_RTL="$(filter-out rtl/output_store.v,$(RTL_FILES)) $(OWN_DIR)/fourstate_bad/output_store.v"; then \
	    echo "fourstate passed an output store without its sender reset"; exit 1; fi
	sed -E 's/^( *odd_load +<= ).*;$$/\1odd_load;/' rtl/output_store.v > $(OWN_DIR)/fourstate_bad/output_store_gate.v
	@if cmp -s rtl/output_store.v $(OWN_DIR)/fourstate_bad/output_store_gate.v; then \
	    echo "fourstate-bad: the edit of the odd line gate's enable matched nothing"; exit 1; fi
	if $(MAKE) fourstate FOURSTATE_DIR=$(OWN_DIR)/fourstate_bad/gate \
	    FOURSTATE_RTL="$(filter-out rtl/output_store.v,$(RTL_FILES)) $(OWN_DIR)/fourstate_bad/output_store_gate.v"; then \
	    echo "fourstate passed a clock gate whose enable never leaves the unknown state"; exit 1; fi
	grep -q '^GATE ENABLE UNKNOWN .*u_gate_odd' $(OWN_DIR)/fourstate_bad/gate/seed1.log

# Activity windows of testbench runs on the netlist, in clk cycles. Full load
# is averaged over a 17,600-cycle line from its active part (15,360 cycles)
# and its blanking, from the first pixel of input row 4. Bicubic-only is taken
# inside the active part of a 96-pixel line of the fifth frame, which runs
# bicubic-only after a full-load frame. The second bicubic-only window holds
# the first 7,000 edges of that run's first frame, which runs bicubic-only
# while software loads the full-load weights, so all 96 APB weight writes and
# the 12 weight SRAM writes fall in it. Bicubic-only, like idle, is judged
# on the higher of its windows. The first idle window follows the
# start-up reads, with much of the block still unknown. The second follows a
# full-load frame (48 x 8, 600-cycle rows) whose source stops after row 4:
# the frame is abandoned 1,200 edges after its last pixel, and the window
# starts 100 edges later and ends 83 edges before the next frame.
# Every run must end with the testbench passing. The windows count clk
# edges, so they cover the same part of each run at either grade.
POWER_DIR           ?= $(OWN_DIR)/power
POWER_PERIOD_NS     ?= 0.84175
POWER_LOAD_CYCLES   ?= 7000
POWER_SDC           ?= constraints/func.sdc
WINDOW_full_active  := workload +window_row=4 +window_offset=2000 +window_cycles=4000
WINDOW_full_blank   := workload +window_row=4 +window_offset=15400 +window_cycles=2000
WINDOW_bicubic      := bicubic +window_frame=5 +window_row=4 +window_offset=100 +window_cycles=600
WINDOW_bicubic_load := bicubic +window_frame=1 +window_row=0 +window_offset=0 +window_cycles=$(POWER_LOAD_CYCLES)
WINDOW_idle         := idle +window_access=7 +window_offset=1200 +window_cycles=4000 +window_idle
WINDOW_idle_lost    := lost_source +window_frame=3 +window_stop=1300 +window_cycles=700 +window_idle
POWER_IDLE_WINDOWS  ?= idle idle_lost
POWER_RUNS          := full_active full_blank bicubic bicubic_load $(POWER_IDLE_WINDOWS)
POWER_WINDOWS       := full=$(POWER_DIR)/full_active.vcd:0.8727 full=$(POWER_DIR)/full_blank.vcd:0.1273 \
                       bicubic=$(POWER_DIR)/bicubic.vcd bicubic=$(POWER_DIR)/bicubic_load.vcd \
                       $(foreach window,$(POWER_IDLE_WINDOWS),idle=$(POWER_DIR)/$(window).vcd)

# Release 2.0 bars at 1.188 GHz beside the specification's ratios. Full load
# and bicubic-only are release 1.4's 15.642 mW and 3.493 mW plus 10%. Idle is
# mostly leakage and free clock tree, which closing at the fast period raises
# more than full load, and its bar sits a little over release 1.3's 1.028 mW
# before leakage recovery.
POWER_TB       ?= tb/sr_model.sv tb/blondin_sr_tb.sv
POWER_CEILINGS ?= POWER_IDLE_MAX_MW=1.10 POWER_BICUBIC_MAX_MW=3.85 POWER_FULL_MAX_MW=17.2

$(POWER_DIR)/files.f: $(OWN_NETLIST) $(CELL_MODELS) $(POWER_TB) scripts/power_window.sv
	@mkdir -p $(@D)
	printf '%s\n' $(SIM_MODELS) $(OWN_NETLIST) $(POWER_TB) scripts/power_window.sv > $@

# The window ends with $dumpoff while the testbench runs on, and the file is
# cut there, so that the unknown values written at the close and the run's last
# time stamp stay out of the window.
$(POWER_DIR)/%.vcd: $(POWER_DIR)/files.f
	$(call simulate,$<,blondin_sr_tb,1,+test=$(firstword $(WINDOW_$*)) +period_ns=$(POWER_PERIOD_NS) $(wordlist 2,9,$(WINDOW_$*)) +window_file=$@,$(POWER_DIR)/$*.log)
	grep -q '^BENCH PASS' $(POWER_DIR)/$*.log
	grep -q 'power window: closed' $(POWER_DIR)/$*.log
	offset=$$(grep -b -m1 -x -F '$$dumpoff' $@ | cut -d: -f1); test -n "$$offset"; truncate -s $$offset $@

# Unknown share and SRAM enables of a window, from one pass over its file.
$(POWER_DIR)/%.summary: $(POWER_DIR)/%.vcd scripts/sram_enables.py
	python3 scripts/sram_enables.py scan $< $(OWN_NETLIST) $@

POWER_LOG ?= power_ratio

power-ratio: private THREADS := 3
power-ratio: $(foreach window,$(POWER_RUNS),$(POWER_DIR)/$(window).vcd $(POWER_DIR)/$(window).summary) $(LIB_SS)
	$(call layout_script,scripts/power_ratio.tcl,LIB_FILES="$(LIB_SS)" POWER_DEF=$(OWN_DEF) POWER_SPEF=$(OWN_SPEF) POWER_SDC=$(POWER_SDC) \
	    POWER_WINDOWS="$(POWER_WINDOWS)"$(if $(POWER_CEILINGS), $(POWER_CEILINGS)),$(POWER_LOG))

# Bicubic-only activity given as one of the idle windows must miss the idle
# limit, since idle is judged on the higher window.
power-ratio-bad:
	if $(MAKE) power-ratio POWER_IDLE_WINDOWS="idle bicubic"; then \
	    echo "power-ratio passed bicubic-only activity as idle"; exit 1; fi

# SRAM ENABLES
# Clock edges with each SRAM's chip enable high or unknown, from the same
# windows. A load window is judged as bicubic-only and must also hold a
# weight write, so that a shift in the run's timing fails the check instead
# of leaving the write allowance untested.
SRAM_IDLE_WINDOWS ?= idle idle_lost
SRAM_LOAD_WINDOWS ?= bicubic_load
SRAM_WINDOWS      := full=full_active blank=full_blank bicubic=bicubic \
                     $(addprefix load=,$(SRAM_LOAD_WINDOWS)) $(addprefix idle=,$(SRAM_IDLE_WINDOWS))

sram-enables: $(foreach window,$(SRAM_WINDOWS),$(POWER_DIR)/$(lastword $(subst =, ,$(window))).summary)
	python3 scripts/sram_enables.py check --period-ns $(POWER_PERIOD_NS) \
	    $(foreach window,$(SRAM_WINDOWS),$(subst =,=$(POWER_DIR)/,$(window)).summary) | tee $(POWER_DIR)/sram_enables.log

sram-enables-bad:
	if $(MAKE) sram-enables SRAM_IDLE_WINDOWS=full_active; then \
	    echo "sram-enables passed full-load activity as idle"; exit 1; fi
	if $(MAKE) sram-enables SRAM_LOAD_WINDOWS=full_active; then \
	    echo "sram-enables passed full-load weight reads as a load window"; exit 1; fi
	if $(MAKE) sram-enables SRAM_LOAD_WINDOWS=bicubic; then \
	    echo "sram-enables passed a load window without a weight write"; exit 1; fi

# FAST GRADE
# The power windows again at 701.46 ps in a folder of their own, priced with
# the fast constraints. The specification's ratios hold at each grade, and
# the mW bars only at 1.188 GHz, so the fast grade runs without ceilings. The
# twins are the standard ones' on the fast windows.
# APB keeps its 100 MHz at either grade, so the weight load takes more clk
# edges at the fast one. Its window is 8,400 edges, the same 5.9 us, because
# 7,000 edges left two of the twelve weight writes outside.
POWER_FAST_DIR ?= $(OWN_DIR)/power_fast
FAST_GRADE     := POWER_DIR=$(POWER_FAST_DIR) POWER_PERIOD_NS=0.70146 POWER_LOAD_CYCLES=8400 \
                  POWER_SDC=constraints/func_fast.sdc POWER_CEILINGS= POWER_LOG=power_ratio_fast

power-ratio-fast:
	$(MAKE) --no-print-directory power-ratio $(FAST_GRADE)

power-ratio-fast-bad:
	if $(MAKE) power-ratio-fast POWER_IDLE_WINDOWS="idle bicubic"; then \
	    echo "power-ratio-fast passed bicubic-only activity as idle"; exit 1; fi
	grep -q '^FAIL idle .* of full load, limit 12 %, from bicubic.vcd' $(BUILD_DIR)/logs/power_ratio_fast.log

sram-enables-fast:
	$(MAKE) --no-print-directory sram-enables $(FAST_GRADE)

sram-enables-fast-bad:
	if $(MAKE) sram-enables-fast SRAM_IDLE_WINDOWS=full_active; then \
	    echo "sram-enables-fast passed full-load activity as idle"; exit 1; fi
	if $(MAKE) sram-enables-fast SRAM_LOAD_WINDOWS=full_active; then \
	    echo "sram-enables-fast passed full-load weight reads as a load window"; exit 1; fi
	if $(MAKE) sram-enables-fast SRAM_LOAD_WINDOWS=bicubic; then \
	    echo "sram-enables-fast passed a load window without a weight write"; exit 1; fi

# STATIC DROP OF THE FAST GRADE
# Drop on each rail of the final layout, fed at the bumps that sign-off uses,
# with the cells' power from the fast full-load windows and weights of the
# power ratio, and the SRAMs at the specification's figures scaled from
# 1.188 GHz to 1.4256 GHz. The bar is sign-off's drop goal.
DROP_DIR        ?= $(OWN_DIR)/drop_fast
DROP_SOURCES    ?= signoff/$(DESIGN).power.toml
DROP_SRAM_SCALE := 1.2
DROP_WINDOWS    := $(subst $(POWER_DIR)/,$(POWER_FAST_DIR)/,$(patsubst full=%,%,$(filter full=%,$(POWER_WINDOWS))))
DROP_INPUTS     := $(foreach window,$(DROP_WINDOWS),$(basename $(firstword $(subst :, ,$(window)))))

drop-fast: private THREADS := 3
drop-fast: $(LIB_SS)
	@mkdir -p $(DROP_DIR)
	$(MAKE) --no-print-directory $(addsuffix .vcd,$(DROP_INPUTS)) $(addsuffix .summary,$(DROP_INPUTS)) $(FAST_GRADE)
	$(call layout_script,scripts/drop_fast.tcl,LIB_FILES="$(LIB_SS)" DROP_DEF=$(OWN_DEF) DROP_SPEF=$(OWN_SPEF) \
	    DROP_SDC=constraints/func_fast.sdc DROP_SOURCES=$(DROP_SOURCES) DROP_LIMITS=signoff/$(DESIGN).limits.toml \
	    DROP_SRAM_SCALE=$(DROP_SRAM_SCALE) DROP_WINDOWS="$(DROP_WINDOWS)" DROP_DIR=$(DROP_DIR),drop_fast)

# One bump a rail, the first of each list, must put both rails over the bar.
drop-fast-bad:
	@mkdir -p $(OWN_DIR)/drop_fast_bad
	sed -E 's/^(sources\.[A-Za-z0-9_]+ = \[\[[^]]*\]).*$$/\1]/' $(DROP_SOURCES) > $(OWN_DIR)/drop_fast_bad/one_bump.toml
	test $$(grep -c '^sources\..* = \[\[[^]]*\]\]$$' $(OWN_DIR)/drop_fast_bad/one_bump.toml) -eq 2
	if $(MAKE) drop-fast DROP_SOURCES=$(OWN_DIR)/drop_fast_bad/one_bump.toml DROP_DIR=$(OWN_DIR)/drop_fast_bad/run; then \
	    echo "drop-fast passed a grid fed by one bump a rail"; exit 1; fi
	grep -q '^FAIL drop VDD: .* above the limit' $(OWN_DIR)/drop_fast_bad/run/drop.txt
	grep -q '^FAIL drop VSS: .* above the limit' $(OWN_DIR)/drop_fast_bad/run/drop.txt

slvt-share: private THREADS := 3
slvt-share:
	$(call layout_script,scripts/slvt_share.tcl,CHECK_DEF=$(OWN_DEF),slvt_share)

slvt-share-bad:
	@mkdir -p $(OWN_DIR)/bad
	sed -E 's/ ([A-Za-z0-9]+)_ASAP7_75t_R / \1_ASAP7_75t_SL /' $(OWN_DEF) > $(OWN_DIR)/bad/slvt.def
	if $(MAKE) slvt-share OWN_DEF=$(OWN_DIR)/bad/slvt.def; then \
	    echo "slvt-share passed a DEF with every RVT cell made SLVT"; exit 1; fi

UTILIZATION_DEF ?= $(BUILD_DIR)/pdn.def

utilization: private THREADS := 3
utilization:
	$(call layout_script,scripts/utilization.tcl,CHECK_DEF=$(UTILIZATION_DEF),utilization)

utilization-bad:
	@mkdir -p $(OWN_DIR)/bad
	sed -E 's/ (INVx1|BUFx2)_ASAP7_75t_R / INVx13_ASAP7_75t_R /' $(UTILIZATION_DEF) > $(OWN_DIR)/bad/oversized.def
	if $(MAKE) utilization UTILIZATION_DEF=$(OWN_DIR)/bad/oversized.def; then \
	    echo "utilization passed a floorplan with oversized inverters"; exit 1; fi
	grep -v '^ROW ROW_0 ' $(UTILIZATION_DEF) > $(OWN_DIR)/bad/short_core.def
	if $(MAKE) utilization UTILIZATION_DEF=$(OWN_DIR)/bad/short_core.def; then \
	    echo "utilization passed a core one row short of the frozen outline"; exit 1; fi

# POWER BREAKDOWN
# Standard-cell power by unit and by kind, for the sign-off workload (its own
# activity script, layout and parasitics) and for each power window. Not an
# own check: it measures and fails only on a missing input or on rows that do
# not add up to their session's total. Run it with -j 4, since the sessions
# are independent and the full-load window alone takes minutes.
BREAKDOWN_DIR      ?= $(OWN_DIR)/breakdown
BREAKDOWN_WORK     ?= build/breakdown_work
BREAKDOWN_SIGNOFF  ?= $(SIGNOFF_DIR)
BREAKDOWN_DEF      ?= $(OWN_DEF)
BREAKDOWN_SPEF     ?= $(OWN_SPEF)
BREAKDOWN_VCDS     ?= $(POWER_DIR)
BREAKDOWN_SDC      ?= constraints/func.sdc
BREAKDOWN_SESSIONS := idle idle_lost bicubic bicubic_load full_blank full_active signoff
BREAKDOWN_WEIGHTS  := full_active=0.8727 full_blank=0.1273

breakdown_def      = $(if $(filter signoff,$(1)),$(BREAKDOWN_SIGNOFF)/layout/final.def,$(BREAKDOWN_DEF))
breakdown_spef     = $(if $(filter signoff,$(1)),$(BREAKDOWN_SIGNOFF)/parasitics/SS.spef,$(BREAKDOWN_SPEF))
breakdown_activity = $(if $(filter signoff,$(1)),$(BREAKDOWN_SIGNOFF)/activity/activity.tcl,$(BREAKDOWN_VCDS)/$(1).vcd)

# Each session runs again on every call, so that a table never mixes inputs.
$(BREAKDOWN_WORK)/%.summary: private THREADS := 1
$(BREAKDOWN_WORK)/%.summary: private BUILD_DIR := $(BREAKDOWN_WORK)
$(BREAKDOWN_WORK)/%.summary: FORCE $(LIB_SS)
	rm -f $@
	$(call layout_script,scripts/power_breakdown.tcl,LIB_FILES="$(LIB_SS)" BREAKDOWN_DEF=$(call breakdown_def,$*) BREAKDOWN_SDC=$(BREAKDOWN_SDC) \
	    BREAKDOWN_SPEF=$(call breakdown_spef,$*) BREAKDOWN_ACTIVITY=$(call breakdown_activity,$*) BREAKDOWN_OUTPUT=$(BREAKDOWN_WORK)/$*,breakdown_$*)
	test -s $@

power-breakdown: $(foreach session,$(BREAKDOWN_SESSIONS),$(BREAKDOWN_WORK)/$(session).summary)
	python3 scripts/power_breakdown.py tables --work $(BREAKDOWN_WORK) --out $(BREAKDOWN_DIR) \
	    --crossings signoff/$(DESIGN).toml --weights $(BREAKDOWN_WEIGHTS) --instances $(BREAKDOWN_SIGNOFF)/power/instances.tsv

# Both twins must fail: windows from a folder without waveforms, and a
# full-load session that lost its hundred most powerful instances.
power-breakdown-bad:
	@mkdir -p $(BREAKDOWN_WORK)/bad/empty
	rm -rf $(BREAKDOWN_WORK)/bad/short
	if $(MAKE) power-breakdown BREAKDOWN_VCDS=$(BREAKDOWN_WORK)/bad/empty BREAKDOWN_WORK=$(BREAKDOWN_WORK)/bad/missing \
	    BREAKDOWN_DIR=$(BREAKDOWN_WORK)/bad/missing/tables; then \
	    echo "power-breakdown passed without waveforms"; exit 1; fi
	mkdir -p $(BREAKDOWN_WORK)/bad/short && cp $(BREAKDOWN_WORK)/*.tsv $(BREAKDOWN_WORK)/*.summary $(BREAKDOWN_WORK)/bad/short
	python3 scripts/power_breakdown.py drop $(BREAKDOWN_WORK)/full_active.power.tsv $(BREAKDOWN_WORK)/bad/short/full_active.power.tsv 100
	if python3 scripts/power_breakdown.py tables --work $(BREAKDOWN_WORK)/bad/short --out $(BREAKDOWN_WORK)/bad/short/tables \
	    --crossings signoff/$(DESIGN).toml --weights $(BREAKDOWN_WEIGHTS); then \
	    echo "power-breakdown passed a session whose rows fall short of its total"; exit 1; fi
