# OWN CHECKS
# What sign-off does not measure: scan shift through every chain, four-state
# reset, the idle and bicubic-only power ratios, the SLVT share and the
# utilization at the floorplan. Each has a -bad twin that must fail.
.PHONY: own-checks own-checks-bad scan-shift scan-shift-bad fourstate fourstate-bad \
        power-ratio power-ratio-bad slvt-share slvt-share-bad utilization utilization-bad FORCE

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

own-checks: scan-shift fourstate power-ratio slvt-share utilization

own-checks-bad: scan-shift-bad fourstate-bad power-ratio-bad slvt-share-bad utilization-bad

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

scan-shift-bad: $(OWN_NETLIST)
	@mkdir -p $(OWN_DIR)/scan_bad
	for kind in link enable; do \
	    python3 scripts/scan_shift.py damage $(OWN_NETLIST) $(OWN_DIR)/scan_bad/$$kind.v --kind $$kind; \
	    if $(MAKE) scan-shift OWN_NETLIST=$(OWN_DIR)/scan_bad/$$kind.v SCAN_DIR=$(OWN_DIR)/scan_bad/$$kind; then \
	        echo "scan-shift passed a netlist with a $$kind fault"; exit 1; fi; \
	done

FOURSTATE_DIR   ?= $(OWN_DIR)/fourstate
FOURSTATE_RTL   ?= $(RTL_FILES)
FOURSTATE_SEEDS := 1 2 3

fourstate:
	@mkdir -p $(FOURSTATE_DIR)
	printf '%s\n' $(FOURSTATE_RTL) $(wildcard rtl/sim/*.v) tests/fourstate/fourstate_tb.sv > $(FOURSTATE_DIR)/files.f
	$(foreach seed,$(FOURSTATE_SEEDS),$(call simulate,$(FOURSTATE_DIR)/files.f,fourstate_tb,$(seed),+seed=$(seed),$(FOURSTATE_DIR)/seed$(seed).log))
	$(foreach seed,$(FOURSTATE_SEEDS),grep -q '^FOURSTATE PASS' $(FOURSTATE_DIR)/seed$(seed).log;)

fourstate-bad:
	@mkdir -p $(OWN_DIR)/fourstate_bad
	python3 tests/fourstate/drop_reset.py rtl/output_store.v send_active $(OWN_DIR)/fourstate_bad/output_store.v
	if $(MAKE) fourstate FOURSTATE_DIR=$(OWN_DIR)/fourstate_bad/run \
	    FOURSTATE_RTL="$(filter-out rtl/output_store.v,$(RTL_FILES)) $(OWN_DIR)/fourstate_bad/output_store.v"; then \
	    echo "fourstate passed an output store without its sender reset"; exit 1; fi

# Activity windows of testbench runs on the netlist, in clk cycles from the
# first pixel of input row 4. Full load is averaged over a 17,600-cycle line
# from its active part (15,360 cycles) and its blanking. Bicubic-only is taken
# inside the active part of a 96-pixel line of the fifth frame, which runs
# bicubic-only after a full-load frame. Idle follows the start-up reads.
# The copy of the testbench runs on past its first 20 failed checks, since
# only its stimulus is needed here.
POWER_DIR           := $(OWN_DIR)/power
WINDOW_full_active  := workload +window_row=4 +window_offset=2000 +window_cycles=4000
WINDOW_full_blank   := workload +window_row=4 +window_offset=15400 +window_cycles=2000
WINDOW_bicubic      := bicubic +window_frame=5 +window_row=4 +window_offset=100 +window_cycles=600
WINDOW_idle         := idle +window_access=7 +window_offset=1200 +window_cycles=4000
POWER_IDLE_WINDOW   ?= idle
POWER_WINDOWS       := full=$(POWER_DIR)/full_active.vcd:0.8727 full=$(POWER_DIR)/full_blank.vcd:0.1273 \
                       bicubic=$(POWER_DIR)/bicubic.vcd idle=$(POWER_DIR)/$(POWER_IDLE_WINDOW).vcd

$(POWER_DIR)/files.f: $(OWN_NETLIST) $(CELL_MODELS) tb/blondin_sr_tb.sv tb/sr_model.sv scripts/power_window.sv
	@mkdir -p $(@D)
	sed 's/if (failures >= 20)/if (failures >= 1000000)/' tb/blondin_sr_tb.sv > $(POWER_DIR)/blondin_sr_tb.sv
	grep -q 'failures >= 1000000' $(POWER_DIR)/blondin_sr_tb.sv
	printf '%s\n' $(SIM_MODELS) $(OWN_NETLIST) tb/sr_model.sv $(POWER_DIR)/blondin_sr_tb.sv scripts/power_window.sv > $@

$(POWER_DIR)/%.vcd: $(POWER_DIR)/files.f
	$(call simulate,$<,blondin_sr_tb,1,+test=$(firstword $(WINDOW_$*)) +period_ns=0.84175 $(wordlist 2,9,$(WINDOW_$*)) +window_file=$@,$(POWER_DIR)/$*.log)
	grep -q 'power window: closed' $(POWER_DIR)/$*.log

power-ratio: private THREADS := 3
power-ratio: $(foreach window,full_active full_blank bicubic idle,$(POWER_DIR)/$(window).vcd) $(LIB_SS)
	$(call layout_script,scripts/power_ratio.tcl,LIB_FILES="$(LIB_SS)" POWER_DEF=$(OWN_DEF) POWER_SPEF=$(OWN_SPEF) POWER_WINDOWS="$(POWER_WINDOWS)",power_ratio)

# Idle judged on the bicubic-only window must miss its limit.
power-ratio-bad:
	if $(MAKE) power-ratio POWER_IDLE_WINDOW=bicubic; then \
	    echo "power-ratio passed bicubic-only activity as idle"; exit 1; fi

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
