# HAND-OFF VIEWS
# Netlists, abstract, parasitics, the constraints of each mode and a timing
# model at each corner, all from the final database, beside the GDS.
VIEW_MODES   := func shift
VIEW_CORNERS := slow fast
VIEW_FILES   := $(DESIGN).v $(DESIGN)_lvs.v $(DESIGN).lef \
                $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).spef) \
                $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(mode)_$(corner).sdc))

.PHONY: views views-check views-check-bad

views: $(FINAL_DB) $(GDS)
	rm -rf $(BUILD_DIR)/views
	$(call layout,views)
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	    $(call layout,handoff_sdc,MODE=$(mode) VIEW_CORNER=$(corner),handoff_sdc_$(mode)_$(corner))))
	$(foreach corner,$(VIEW_CORNERS),$(call layout,timing_view,VIEW_CORNER=$(corner),timing_view_$(corner)))

# READ-BACK
# Each view is read as the SoC will read it: the abstract and the netlists in
# the layout tools, the GDS in KLayout, and the models and hand-off
# constraints in the timer, whose port timing is compared with the block's
# own on the final database. It judges what the build holds and rebuilds
# nothing.
CHECK_DIR   ?= build/views-check
CHECK_BUILD ?= $(BUILD_DIR)
CHECK_VIEWS ?= $(CHECK_BUILD)/views
CHECK_GDS   ?= $(CHECK_BUILD)/final.gds
CHECK_ENV    = CHECK_DIR=$(CHECK_DIR) CHECK_VIEWS=$(CHECK_VIEWS)
TIMER       := sta -no_splash -exit -threads $(THREADS)
# The block itself is timed as sign-off times it, from the DEF.
BLOCK_TIMER := openroad -no_splash -exit -threads $(THREADS)

# The model hides the SRAMs, so the derate that the constraints put on them
# names nothing there. Every other warning on a constraint fails, and so do
# the kit's own warnings beyond the one that its libraries always give.
define check_timer_log
	@if grep -E '^Warning' $(1) | grep -vE "timing group from output port|\.sdc line [0-9]+, library 'fakeram7_[0-9x]+' not found"; then \
	    echo "views-check: $(1) has warnings"; exit 1; fi
endef

# $(1) script, $(2) environment words, $(3) log name, $(4) timer if not TIMER
define check_timer
	$(CHECK_ENV) $(2) $(or $(4),$(TIMER)) $(1) > $(CHECK_DIR)/$(3).log 2>&1 || { tail -n 20 $(CHECK_DIR)/$(3).log; exit 1; }
	$(call check_timer_log,$(CHECK_DIR)/$(3).log)

endef

views-check:
	rm -rf $(CHECK_DIR)
	@mkdir -p $(CHECK_DIR)
	@for file in $(addprefix $(CHECK_VIEWS)/,$(VIEW_FILES)) $(CHECK_GDS); do \
	    if [ ! -s $$file ]; then echo "views-check: $$file is missing or empty"; exit 1; fi; done
	@if grep -nE '^\s*source\b|get_pins|-reference_pin' $(CHECK_VIEWS)/*.sdc; then \
	    echo "views-check: a hand-off SDC sources a file or names a pin inside the block"; exit 1; fi
	$(CHECK_ENV) CHECK_DEF=$(CHECK_BUILD)/final.def openroad -no_splash -exit scripts/check_abstract.tcl | tee $(CHECK_DIR)/abstract.log
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	    $(call check_timer,scripts/views_check_model.tcl,CHECK_MODE=$(mode) CHECK_CORNER=$(corner),model_$(mode)_$(corner))))
	klayout -zz -rd gds=$(CHECK_GDS) -rd netlist=$(CHECK_VIEWS)/$(DESIGN).v -rd die_def=$(CHECK_BUILD)/final.def \
	    -r scripts/check_gds.py | tee $(CHECK_DIR)/gds.log
	$(foreach corner,$(VIEW_CORNERS),\
	    $(call check_timer,scripts/views_check_netlist.tcl,CHECK_CORNER=$(corner),netlist_$(corner)))
	$(CHECK_ENV) openroad -no_splash -exit scripts/check_netlists.tcl | tee $(CHECK_DIR)/netlists.log
	$(foreach corner,$(VIEW_CORNERS),\
	    $(call check_timer,scripts/views_check_block.tcl,CHECK_CORNER=$(corner) BUILD_DIR=$(CHECK_BUILD),block_$(corner),$(BLOCK_TIMER)))
	tclsh scripts/compare_arcs.tcl $(CHECK_DIR) | tee $(CHECK_DIR)/arcs.log

# The read-back must fail on an abstract that lost a pin and on a timing
# model cut off part way. Each damaged set of views is a copy of links to
# the good files with one file written anew.
BAD_DIR := build/views-check/bad

views-check-bad:
	rm -rf $(BAD_DIR)
	@mkdir -p $(BAD_DIR)
	cp -al $(CHECK_VIEWS) $(BAD_DIR)/pin.views
	awk '/^  PIN vin_sof$$/ {skip = 1} !skip {print} /^  END vin_sof$$/ {skip = 0}' $(CHECK_VIEWS)/$(DESIGN).lef \
	    > $(BAD_DIR)/pin.lef
	mv $(BAD_DIR)/pin.lef $(BAD_DIR)/pin.views/$(DESIGN).lef
	cp -al $(CHECK_VIEWS) $(BAD_DIR)/model.views
	head -c 100000 $(CHECK_VIEWS)/$(DESIGN)_fast.lib > $(BAD_DIR)/model.lib
	mv $(BAD_DIR)/model.lib $(BAD_DIR)/model.views/$(DESIGN)_fast.lib
	for damage in pin model; do \
	    if $(MAKE) views-check CHECK_VIEWS=$(BAD_DIR)/$$damage.views CHECK_DIR=$(BAD_DIR)/$$damage \
	        > $(BAD_DIR)/$$damage.log 2>&1; then \
	        echo "views-check passed views with the $$damage damage"; exit 1; fi; \
	    tail -n 3 $(BAD_DIR)/$$damage.log; \
	done
	grep -q 'port vin_sof has no pin' $(BAD_DIR)/pin.log
	grep -q '$(DESIGN)_fast.lib line' $(BAD_DIR)/model.log
