# OWN CHECKS
# What sign-off does not measure: scan shift through every chain, four-state
# reset, the idle and bicubic-only power ratios, the SRAM enables by mode,
# the SLVT share and the utilization at the floorplan. Each has a -bad twin
# that must fail.
.PHONY: own-checks own-checks-bad scan-shift scan-shift-bad fourstate fourstate-bad \
        power-ratio power-ratio-bad power-breakdown power-breakdown-bad sram-enables sram-enables-bad slvt-share slvt-share-bad utilization utilization-bad FORCE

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
# Hold cells of the final netlist by the endpoint they feed. Release 1.3
# allows no more than release 1.0 had, and every cell must be classed.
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
# Every run must end with the testbench passing.
POWER_DIR           ?= $(OWN_DIR)/power
WINDOW_full_active  := workload +window_row=4 +window_offset=2000 +window_cycles=4000
WINDOW_full_blank   := workload +window_row=4 +window_offset=15400 +window_cycles=2000
WINDOW_bicubic      := bicubic +window_frame=5 +window_row=4 +window_offset=100 +window_cycles=600
WINDOW_bicubic_load := bicubic +window_frame=1 +window_row=0 +window_offset=0 +window_cycles=7000
WINDOW_idle         := idle +window_access=7 +window_offset=1200 +window_cycles=4000 +window_idle
WINDOW_idle_lost    := lost_source +window_frame=3 +window_stop=1300 +window_cycles=700 +window_idle
POWER_IDLE_WINDOWS  ?= idle idle_lost
POWER_RUNS          := full_active full_blank bicubic bicubic_load $(POWER_IDLE_WINDOWS)
POWER_WINDOWS       := full=$(POWER_DIR)/full_active.vcd:0.8727 full=$(POWER_DIR)/full_blank.vcd:0.1273 \
                       bicubic=$(POWER_DIR)/bicubic.vcd bicubic=$(POWER_DIR)/bicubic_load.vcd \
                       $(foreach window,$(POWER_IDLE_WINDOWS),idle=$(POWER_DIR)/$(window).vcd)

# Release 1.3 bars: release 1.2's full load, and its idle and bicubic-only
# bars.
POWER_TB       ?= tb/sr_model.sv tb/blondin_sr_tb.sv
POWER_CEILINGS ?= POWER_IDLE_MAX_MW=0.90 POWER_BICUBIC_MAX_MW=3.91 POWER_FULL_MAX_MW=16.04

$(POWER_DIR)/files.f: $(OWN_NETLIST) $(CELL_MODELS) $(POWER_TB) scripts/power_window.sv
	@mkdir -p $(@D)
	printf '%s\n' $(SIM_MODELS) $(OWN_NETLIST) $(POWER_TB) scripts/power_window.sv > $@

# The window ends with $dumpoff while the testbench runs on, and the file is
# cut there, so that the unknown values written at the close and the run's last
# time stamp stay out of the window.
$(POWER_DIR)/%.vcd: $(POWER_DIR)/files.f
	$(call simulate,$<,blondin_sr_tb,1,+test=$(firstword $(WINDOW_$*)) +period_ns=0.84175 $(wordlist 2,9,$(WINDOW_$*)) +window_file=$@,$(POWER_DIR)/$*.log)
	grep -q '^BENCH PASS' $(POWER_DIR)/$*.log
	grep -q 'power window: closed' $(POWER_DIR)/$*.log
	offset=$$(grep -b -m1 -x -F '$$dumpoff' $@ | cut -d: -f1); test -n "$$offset"; truncate -s $$offset $@

# Unknown share and SRAM enables of a window, from one pass over its file.
$(POWER_DIR)/%.summary: $(POWER_DIR)/%.vcd scripts/sram_enables.py
	python3 scripts/sram_enables.py scan $< $(OWN_NETLIST) $@

power-ratio: private THREADS := 3
power-ratio: $(foreach window,$(POWER_RUNS),$(POWER_DIR)/$(window).vcd $(POWER_DIR)/$(window).summary) $(LIB_SS)
	$(call layout_script,scripts/power_ratio.tcl,LIB_FILES="$(LIB_SS)" POWER_DEF=$(OWN_DEF) POWER_SPEF=$(OWN_SPEF) POWER_WINDOWS="$(POWER_WINDOWS)"$(if $(POWER_CEILINGS), $(POWER_CEILINGS)),power_ratio)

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
	python3 scripts/sram_enables.py check $(foreach window,$(SRAM_WINDOWS),$(subst =,=$(POWER_DIR)/,$(window)).summary) \
	    | tee $(POWER_DIR)/sram_enables.log

sram-enables-bad:
	if $(MAKE) sram-enables SRAM_IDLE_WINDOWS=full_active; then \
	    echo "sram-enables passed full-load activity as idle"; exit 1; fi
	if $(MAKE) sram-enables SRAM_LOAD_WINDOWS=full_active; then \
	    echo "sram-enables passed full-load weight reads as a load window"; exit 1; fi
	if $(MAKE) sram-enables SRAM_LOAD_WINDOWS=bicubic; then \
	    echo "sram-enables passed a load window without a weight write"; exit 1; fi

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
	$(call layout_script,scripts/power_breakdown.tcl,LIB_FILES="$(LIB_SS)" BREAKDOWN_DEF=$(call breakdown_def,$*) \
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
