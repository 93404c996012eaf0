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
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/common.sdc constraints/func_fast.sdc \
             constraints/shift_fast.sdc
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
ECO_DB        := $(BUILD_DIR)/eco.odb
FINAL_DB      := $(BUILD_DIR)/final.odb
FINAL_DEF     := $(BUILD_DIR)/final.def
GDS           := $(BUILD_DIR)/final.gds
EQ_DIR        := $(BUILD_DIR)/eq
EARLY_DIR     := $(BUILD_DIR)/early

export BUILD_DIR

.PHONY: all libs synth synth-units floorplan place cts route eco final vt-recovery-bad gds views equivalence early signoff \
        check-floorplan check-floorplan-bad clock-report picture picture-placed sram-power report ci-flow ci function-checks \
        fast-bench design-files design-files-bad model-test clean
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
FLOW_SETUP := flow/setup.tcl flow/$(DESIGN).tcl flow/scan.tcl flow/spares.tcl $(SDC_FILES)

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

# Timing ECO on the routed database, then leakage recovery, which swaps
# data cells to a lower-leakage threshold flavour of the same outline where
# the slack allows and leaves placement and wires as routed.
eco: $(ECO_DB)

$(ECO_DB): $(ROUTE_DB) flow/eco.tcl
	$(call layout,eco)

final: $(FINAL_DB)

$(FINAL_DB) $(FINAL_DEF) &: $(ECO_DB) flow/vt_recovery.tcl
	$(call layout,vt_recovery)

# The recovery must fail, and write no database, on the ECO database with
# every cell of its twenty worst setup paths put in RVT beforehand. It runs
# in a folder of its own that links the ECO stage, so the build's final
# stage is never touched, and it rebuilds nothing.
VT_BAD_DIR ?= build/vt-recovery-bad

vt-recovery-bad:
	rm -rf $(VT_BAD_DIR)
	@mkdir -p $(VT_BAD_DIR)
	@for file in eco.odb eco.spef; do \
	    if [ ! -s $(BUILD_DIR)/$$file ]; then echo "vt-recovery-bad: $(BUILD_DIR)/$$file is missing"; exit 1; fi; \
	    ln -s $(abspath $(BUILD_DIR))/$$file $(VT_BAD_DIR)/$$file; done
	@mkdir -p $(BUILD_DIR)/logs
	if $(call layout_command,vt_recovery,BUILD_DIR=$(VT_BAD_DIR) VT_DAMAGE=tests/cases/vt_recovery_bad.tcl,vt_recovery_bad); then \
	    echo "vt-recovery-bad: the recovery passed a damaged database"; exit 1; fi
	grep -q 'vt recovery: FAIL the block misses a floor' $(BUILD_DIR)/logs/vt_recovery_bad.log
	test ! -e $(VT_BAD_DIR)/final.odb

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

include mk/views.mk

check-floorplan: $(PLACED_DB)
	$(call layout_script,scripts/check_floorplan.tcl,CHECK_DEF=$(PLACED_DEF),check_floorplan)

# Skew and insertion delay by clock branch, port registers and SRAM lead.
clock-report: $(FINAL_DB)
	$(call layout_script,scripts/clock_report.tcl,,clock_report)

# Picture of the routed block for the documents, with the spare islands in
# red and the clock tree in green.
picture: $(FINAL_DEF)
	klayout -zz -rd def_file=$(FINAL_DEF) -rd lefs="$(filter-out %tech_1x_201209.lef,$(LAYOUT_LEFS))" \
	    -rd out=doc/layout.png -r scripts/spares_picture.py

# Picture of the placement for the floorplan document.
picture-placed: $(PLACED_DEF)
	PICTURE_DEF=$(PLACED_DEF) PICTURE_FILE=doc/layout_placed.png QT_QPA_PLATFORM=offscreen \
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

# The floorplan check must fail on a placement damaged by the known bad
# cases, and its coverage rule on two functional flops taken off their chain.
check-floorplan-bad: $(PLACED_DB)
	if CHECK_DAMAGE=tests/cases/floorplan_bad.tcl $(MAKE) check-floorplan; then \
	    echo "check-floorplan passed a damaged placement"; exit 1; fi
	if CHECK_DAMAGE=tests/cases/floorplan_off_chain.tcl $(MAKE) check-floorplan; then \
	    echo "check-floorplan passed functional flops off every chain"; exit 1; fi
	grep -q '^FAIL scan coverage: .* 2 off every chain' $(BUILD_DIR)/logs/check_floorplan.log

model-test:
	python3 tests/model/test_model.py

include mk/checks.mk
include mk/gating.mk
include mk/commit.mk

# CONTINUOUS INTEGRATION
# The project's test command: the function checks with coverage and mutants,
# the testbench again at the fast grade's period, the two design files held
# equal, the model's own test, the lockstep against release 1.0 and the
# COMMIT race with their twins, and the flow through placement with its
# equivalence, early and floorplan checks.
# The function checks, the lockstep and the COMMIT race run beside the flow, and after
# placement its three checks run side by side, so CI takes up to three times
# THREADS. With -k a failed step stops only the steps that need it.
CI_SIGNOFF_DIR      := build/signoff-ci
CI_FAST_SIGNOFF_DIR := build/signoff-ci-fast
CI_STEPS            := function-checks fast-bench design-files design-files-bad model-test gating-lockstep \
                       gating-lockstep-bad commit-race commit-race-bad synth place equivalence early check-floorplan \
                       check-floorplan-bad
CI_STEP_TABLE       := build/ci-steps.txt

.PHONY: ci-steps $(addprefix step-,$(CI_STEPS))

function-checks:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(CI_SIGNOFF_DIR) -j $(THREADS)

fast-bench:
	signoff run signoff/$(DESIGN)_fast.toml --only lock,design,bench --out $(CI_FAST_SIGNOFF_DIR) -j $(THREADS)

# DESIGN FILES
# design_fast.json is design.json with clk at the fast grade's period, which
# it must take from func_fast.sdc, and may differ from it in nothing else.
DESIGN_FILES_DIR := build/design-files
DESIGN_STANDARD  ?= design.json
DESIGN_FAST      ?= design_fast.json

design-files:
	python3 scripts/check_design_files.py $(DESIGN_STANDARD) $(DESIGN_FAST) constraints/func_fast.sdc

# The check must fail on a fast copy with a longer bench time-out, and on one
# with pclk at half its period.
design-files-bad:
	@mkdir -p $(DESIGN_FILES_DIR)
	sed 's/"seconds": 40,/"seconds": 60,/' $(DESIGN_FAST) > $(DESIGN_FILES_DIR)/seconds.json
	sed '/"port": "pclk"/,/}/ s/10\.0/5.0/' $(DESIGN_FAST) > $(DESIGN_FILES_DIR)/pclk.json
	for damage in seconds pclk; do \
	    if cmp -s $(DESIGN_FAST) $(DESIGN_FILES_DIR)/$$damage.json; then \
	        echo "design-files-bad: the $$damage edit matched nothing"; exit 1; fi; \
	    if $(MAKE) --no-print-directory design-files DESIGN_FAST=$(DESIGN_FILES_DIR)/$$damage.json \
	        > $(DESIGN_FILES_DIR)/$$damage.log 2>&1; then \
	        echo "design-files passed a fast design file with the $$damage damage"; exit 1; fi; \
	    grep FAIL $(DESIGN_FILES_DIR)/$$damage.log; \
	done
	grep -q 'at /bench/seconds: 60 against 40' $(DESIGN_FILES_DIR)/seconds.log
	grep -q 'at /clocks/1/period_ns: 5.0 against 10.0' $(DESIGN_FILES_DIR)/pclk.log

step-place: step-synth
step-equivalence step-early step-check-floorplan: step-place
step-check-floorplan-bad: step-check-floorplan

ci-flow: step-synth step-place step-equivalence step-early step-check-floorplan

ci-steps: step-function-checks step-fast-bench step-design-files step-design-files-bad step-model-test \
          step-gating-lockstep step-gating-lockstep-bad step-commit-race step-commit-race-bad ci-flow \
          step-check-floorplan-bad

ci:
	@start=$$(date +%s); rm -f $(CI_STEP_TABLE); status=0; \
	$(MAKE) --no-print-directory -k -j 4 --output-sync=line ci-steps STEP_TABLE=$(CI_STEP_TABLE) || status=$$?; \
	$(call step_summary,$(CI_STEPS),$(CI_STEP_TABLE)); \
	echo "make ci took $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] && [ $$failed -eq 0 ]

# SIGN-OFF
# The block is built once to GDS with its timing ECO and hand-off views. Three
# lanes then run side by side, each one step after another: the sign-off
# command on the standard part's configuration and then on the fast grade's,
# both on the same database; release 1.4's abstract built from its commit,
# the abstract comparison and the views read-back at both grades; and the
# other own checks, which end with their failing twins. The lockstep against
# release 1.0 and its twin run on the RTL among them. With -k every check and
# every twin runs whatever the others gave, and make signoff fails if any
# step failed or did not run.
# A sign-off run takes about 20 GB, so the two never run side by side.
# SIGNOFF_JOBS=1 runs the lanes one after another, for a smaller machine.
SIGNOFF_DIR      := build/signoff-full
SIGNOFF_FAST_DIR := build/signoff-fast
SIGNOFF_TABLE    := build/signoff-steps.txt
SIGNOFF_JOBS     ?= 3
SIGNOFF_THREADS  ?= 6
GRADE_OWN_STEPS  ?=
GRADE_VIEW_STEPS ?=
VIEW_STEPS       := reference-abstract abstract-compare abstract-compare-bad views-check views-check-bad \
                    $(GRADE_VIEW_STEPS)
OWN_STEPS        := scan-shift fourstate power-ratio sram-enables slvt-share utilization clock-report \
                    hold-cells check-floorplan-final gating-lockstep commit-race \
                    own-checks-bad hold-cells-bad check-floorplan-final-bad \
                    gating-lockstep-bad commit-race-bad vt-recovery-bad $(GRADE_OWN_STEPS)
SIGNOFF_STEPS    := block signoff-run fast-signoff-run $(VIEW_STEPS) $(OWN_STEPS)

# The own checks would otherwise choose between the final views and the
# placement by file age.
FINAL_VIEWS := OWN_NETLIST=$(BUILD_DIR)/views/$(DESIGN).v OWN_DEF=$(FINAL_DEF) \
               OWN_SPEF=$(BUILD_DIR)/views/$(DESIGN)_slow.spef

.PHONY: block signoff-run fast-signoff-run signoff-runs signoff-checks view-check-steps own-check-steps check-floorplan-final \
        check-floorplan-final-bad $(addprefix step-,$(SIGNOFF_STEPS))

block: $(GDS) $(SRAM_POWER) views

# RELEASE=1 holds the runs to the release bars, under which nothing may be open.
signoff-run:
	signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_DIR) -j $(SIGNOFF_THREADS) $(if $(RELEASE),--release)

fast-signoff-run:
	signoff run signoff/$(DESIGN)_fast.toml --out $(SIGNOFF_FAST_DIR) -j $(SIGNOFF_THREADS) $(if $(RELEASE),--release)

# The floorplan check again on the final layout, whose chains were stitched
# anew after the clock tree.
check-floorplan-final: $(FINAL_DEF)
	$(call layout_script,scripts/check_floorplan.tcl,CHECK_DEF=$(FINAL_DEF),check_floorplan_final)

check-floorplan-final-bad: $(FINAL_DEF)
	if CHECK_DAMAGE=tests/cases/floorplan_bad.tcl $(MAKE) check-floorplan-final; then \
	    echo "check-floorplan-final passed a damaged layout"; exit 1; fi
	if CHECK_DAMAGE=tests/cases/floorplan_off_chain.tcl $(MAKE) check-floorplan-final; then \
	    echo "check-floorplan-final passed functional flops off every chain"; exit 1; fi
	grep -q '^FAIL scan coverage: .* 2 off every chain' $(BUILD_DIR)/logs/check_floorplan_final.log

# The standard part's configuration, then the fast grade's.
signoff-runs:
	for run in signoff-run fast-signoff-run; do $(MAKE) --no-print-directory step-$$run || true; done

# The reference build runs at eight threads, as release 1.4's did, since
# its final DEF is held to release 1.3's md5.
view-check-steps:
	for check in $(VIEW_STEPS); do $(MAKE) --no-print-directory step-$$check || true; done

# One at a time, because the power, SRAM enable and failing twin checks share
# their simulations.
own-check-steps:
	for check in $(OWN_STEPS); do $(MAKE) --no-print-directory step-$$check THREADS=3 || true; done

signoff-checks: signoff-runs view-check-steps own-check-steps

signoff:
	@start=$$(date +%s); rm -f $(SIGNOFF_TABLE); \
	if $(MAKE) --no-print-directory -j 3 step-block STEP_TABLE=$(SIGNOFF_TABLE); then \
	    $(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) --output-sync=line signoff-checks STEP_TABLE=$(SIGNOFF_TABLE) $(FINAL_VIEWS) || true; \
	fi; \
	$(call step_summary,$(SIGNOFF_STEPS),$(SIGNOFF_TABLE)); \
	seconds=$$(( $$(date +%s) - start )); \
	echo "make signoff took $$(( seconds / 60 )) min $$(( seconds % 60 )) s"; \
	[ $$failed -eq 0 ]

# STEPS
# A step makes one target in a make of its own, prints when it started and
# how long it took, and adds a row to STEP_TABLE. make ci and make signoff end
# with the table of their steps.
STEP_TABLE ?= build/ci-steps.txt

$(addprefix step-,$(sort $(CI_STEPS) $(SIGNOFF_STEPS))): step-%:
	@echo "$$(date +%T) start $*"
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory $* || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	times=$$(mktemp); times > $$times; \
	cpu=$$(awk 'END { split($$0, t, /[ms ]+/); printf "%d", t[1] * 60 + t[2] + t[3] * 60 + t[4] }' $$times); \
	rm -f $$times; \
	verdict=$$(if [ $$status -eq 0 ]; then echo pass; else echo FAIL; fi); \
	echo "$$(date +%T) $$verdict $* after $$seconds s"; \
	mkdir -p $(dir $(STEP_TABLE)); \
	printf '%-20s %-8s %7d %7d  %s\n' $* "$$(date -d @$$start +%T)" $$seconds $$cpu $$verdict >> $(STEP_TABLE); \
	exit $$status

# Table of the steps $(1) from the rows in $(2). A step without a row did not
# run, and counts as failed.
define step_summary
	printf '%-20s %-8s %7s %7s  %s\n' step start seconds "cpu s" verdict; \
	failed=0; \
	for step in $(1); do \
	    row=$$(grep "^$$step " $(2) 2>/dev/null | tail -1 || true); \
	    if [ -z "$$row" ]; then row=$$(printf '%-20s %-8s %7s %7s  %s' $$step - - - "not run"); fi; \
	    echo "$$row"; \
	    case "$$row" in *" pass") ;; *) failed=1 ;; esac; \
	done
endef

clean:
	rm -rf $(BUILD_DIR)
