SHELL       := bash
.SHELLFLAGS := -eo pipefail -c

DESIGN  := blondin_sr
THREADS := 8

# Lanes of the MAC array for a trial synthesis. Empty keeps the RTL's own
# default, which the testbench and sign-off also see.
LANES ?=

BUILD_DIR    := build/$(DESIGN)
LIB_DIR      := build/lib
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NLDM_DIR     := $(PLATFORM_DIR)/lib/NLDM

RTL_FILES := $(sort $(wildcard rtl/*.v rtl/*.sv))
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/common.sdc
UNITS     := raster_ctrl row_store window_gen bicubic feature_store mac_array mac_lane \
             requant weight_store output_store apb_bridge regs

SYNTH_DIR     := $(BUILD_DIR)/synth
NETLIST       := $(SYNTH_DIR)/$(DESIGN).v
FLOORPLAN_DB  := $(BUILD_DIR)/pdn.odb
PLACED_DB     := $(BUILD_DIR)/placed.odb
PLACED_DEF    := $(BUILD_DIR)/placed.def
PLACED_NET    := $(BUILD_DIR)/placed.v
CTS_DB        := $(BUILD_DIR)/cts.odb
ROUTE_DB      := $(BUILD_DIR)/route.odb
FINAL_DB      := $(BUILD_DIR)/final.odb
FINAL_DEF     := $(BUILD_DIR)/final.def
GDS           := $(BUILD_DIR)/final.gds
EQ_DIR        := $(BUILD_DIR)/eq
EARLY_DIR     := $(BUILD_DIR)/early

export BUILD_DIR

.PHONY: all libs synth synth-units floorplan place cts route final gds views equivalence early signoff \
        check-floorplan check-floorplan-bad clock-report picture sram-power report ci-flow ci model-test clean
.DELETE_ON_ERROR:

all: ci-flow

# LIBRARIES
# Run-time copies at the slow corner, RVT first so that flops and clock
# buffers default to it, and the SRAM views last because the first library
# read sets the units.
VTS := RVT LVT SLVT
LIB_SS := $(foreach vt,$(VTS),\
            $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib \
            $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
          $(LIB_DIR)/fakeram7_2048x39.lib \
          $(LIB_DIR)/fakeram7_64x256.lib

libs: $(LIB_SS)

$(LIB_DIR)/%.lib: $(NLDM_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@

$(LIB_DIR)/%.lib: $(NLDM_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

include tools/tools.mk

# SYNTHESIS
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(SDC_FILES) $(LIB_SS) $(SYNTH_SCRIPT)
	$(call synthesize,$(SYNTH_DIR),)

# Cells per unit, from a run that keeps each unit's module whole.
synth-units: $(LIB_SS)
	$(call synthesize,$(BUILD_DIR)/synth_units,$(filter $(UNITS),$(notdir $(basename $(RTL_FILES)))))

# LAYOUT
# The floorplan stage ends with the power grid built.
FLOW_SETUP := flow/setup.tcl flow/$(DESIGN).tcl flow/scan.tcl $(SDC_FILES)

floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DB): $(NETLIST) $(FLOW_SETUP) flow/floorplan.tcl flow/pdn.tcl
	$(call layout,floorplan)
	$(call layout,pdn)

place: $(PLACED_DB)

$(PLACED_DB) $(PLACED_DEF) &: $(FLOORPLAN_DB) flow/place.tcl
	$(call layout,place)

$(PLACED_NET): $(PLACED_DB)
	$(call export_netlist,$<,$@)

cts: $(CTS_DB)

$(CTS_DB): $(PLACED_DB) flow/cts.tcl
	$(call layout,cts)

route: $(ROUTE_DB)

$(ROUTE_DB): $(CTS_DB) flow/route.tcl
	$(call layout,route)

# Timing ECO on the routed database.
final: $(FINAL_DB)

$(FINAL_DB) $(FINAL_DEF) &: $(ROUTE_DB) flow/eco.tcl
	$(call layout,eco)

# GDS
# The kit's SRAMs have no layout of their own, so their cells stay empty.
LEF_DIR := $(PLATFORM_DIR)/lef
LAYOUT_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(LEF_DIR)/fakeram7_2048x39.lef $(LEF_DIR)/fakeram7_64x256.lef
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(GDS)

$(BUILD_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(LAYOUT_LEFS) --reference-dir $(BUILD_DIR)

$(GDS): $(FINAL_DEF) $(BUILD_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$< \
	    -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	    -rd tech_file=$(BUILD_DIR)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py

# Netlist, abstract, parasitics and one timing view a corner.
views: $(FINAL_DB)
	$(call layout,views)
	$(foreach corner,slow fast,$(call layout,timing_view,VIEW_CORNER=$(corner),timing_view_$(corner)))

check-floorplan: $(PLACED_DB)
	$(call layout_script,scripts/check_floorplan.tcl,CHECK_DEF=$(PLACED_DEF),check_floorplan)

# Skew and insertion delay by clock branch, port registers and SRAM lead.
clock-report: $(FINAL_DB)
	$(call layout_script,scripts/clock_report.tcl,,clock_report)

# Picture of the routed block for the documents.
picture: $(FINAL_DEF)
	PICTURE_DEF=$(FINAL_DEF) PICTURE_FILE=doc/layout.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash scripts/layout_picture.tcl

# SRAM POWER VIEWS
# Sign-off reads these copies, without the kit's internal and leakage power,
# so that the specification's SRAM figures carry the whole SRAM power.
SRAM_POWER := $(LIB_DIR)/power/fakeram7_2048x39.lib $(LIB_DIR)/power/fakeram7_64x256.lib

sram-power: $(SRAM_POWER)

$(LIB_DIR)/power/%.lib: $(NLDM_DIR)/%.lib scripts/sram_power_view.tcl
	tclsh scripts/sram_power_view.tcl $< $@

# Timing of a saved stage in one mode, for example STAGE=placed MODE=shift.
report:
	$(call layout,report)

# EQUIVALENCE
# The placed netlist, with scan flops swapped and stitched, against the RTL.
EQ_NETLIST ?= $(PLACED_NET)

equivalence: $(EQ_NETLIST)
	$(call equivalence,$(EQ_NETLIST))

# EARLY SIGN-OFF
early: $(PLACED_DEF) $(SRAM_POWER)
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF) --out $(EARLY_DIR) -j $(THREADS)

# SIGN-OFF
SIGNOFF_DIR := build/signoff-full

signoff: $(FINAL_DB) $(GDS) $(SRAM_POWER)
	$(MAKE) clock-report
	signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_DIR) -j $(THREADS)

# CI FLOW
ci-flow:
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan

# The floorplan check must fail on a placement damaged by a known bad case.
check-floorplan-bad: $(PLACED_DB)
	if CHECK_DAMAGE=tests/cases/floorplan_bad.tcl $(MAKE) check-floorplan; then \
	    echo "check-floorplan passed a damaged placement"; exit 1; fi

model-test:
	python3 tests/model/test_model.py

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

# CONTINUOUS INTEGRATION
# The project's test command: function checks with coverage and mutants, the
# model's own test, then the flow through placement with its equivalence and
# early checks.
CI_SIGNOFF_DIR := build/signoff-ci

ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(CI_SIGNOFF_DIR) -j $(THREADS)
	$(MAKE) model-test
	$(MAKE) ci-flow
	$(MAKE) check-floorplan-bad

clean:
	rm -rf $(BUILD_DIR)
