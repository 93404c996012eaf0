# HAND-OFF VIEWS
# Netlists, abstract, parasitics, timing models and hand-off constraints of
# each mode and corner, all from the final database, beside the GDS. The one
# database is signed off at the standard grade (841.75 ps, constraints/func.sdc
# and shift.sdc) and at the fast grade (701.46 ps, func_fast.sdc and
# shift_fast.sdc). The period and the crossing bound give each grade hand-off
# constraints of its own, named with the suffix of its constraint files
# (blondin_sr_func_fast_slow.sdc is the fast grade's mission mode at SS).
VIEW_MODES   := func shift
VIEW_CORNERS := slow fast
VIEW_GRADES  := standard fast
grade_suffix  = $(if $(filter fast,$(1)),_fast)

# A model's minimum_period arc on clk is the grade's core period, or more
# where the block misses it, so each grade has a mission-mode model of its
# own. Shift runs at 10 ns at both grades, and one shift model serves both.
GRADE_MODEL_MODES  := func
SHARED_MODEL_MODES := shift
# $(1) mode, $(2) grade, $(3) corner
view_model = $(DESIGN)_$(1)$(if $(filter $(1),$(GRADE_MODEL_MODES)),$(call grade_suffix,$(2)))_$(3).lib
view_sdc   = $(DESIGN)_$(1)$(call grade_suffix,$(2))_$(3).sdc

# Views that the read-back of grade $(1) needs
view_files = $(DESIGN).v $(DESIGN)_lvs.v $(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).spef) \
             $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
                 $(call view_model,$(mode),$(1),$(corner)) $(call view_sdc,$(mode),$(1),$(corner))))

.PHONY: views views-check views-check-bad views-check-fast views-check-fast-bad abstract-compare abstract-compare-bad

# The hand-off constraints are written in sign-off's timer, which reads the
# final DEF because the router's database format is newer than it takes. The
# router's timer counts an output budget from the early clock arrival at the
# reference register and sign-off's from the late one, which put the setup
# slack of vout_valid at SS 69 ps apart.
# $(1) mode, $(2) corner, $(3) grade
define handoff_sdc
	GRADE=$(3) MODE=$(1) VIEW_CORNER=$(2) openroad -no_splash -exit -threads $(THREADS) \
	    -log $(BUILD_DIR)/logs/handoff_sdc_$(1)$(call grade_suffix,$(3))_$(2).log flow/handoff_sdc.tcl
	@if grep -E '\[WARNING STA-[0-9]+\].*(not found|does nothing)' \
	    $(BUILD_DIR)/logs/handoff_sdc_$(1)$(call grade_suffix,$(3))_$(2).log; then \
	    echo "handoff_sdc: a constraint matches nothing"; exit 1; fi

endef

# The fast grade's shift model must equal the standard grade's but for the
# library name, and is then removed. $(1) mode, $(2) corner
define shared_model
	@if ! cmp <(sed 's/^library (.*) {$$/library {/' $(BUILD_DIR)/views/$(DESIGN)_$(1)_$(2).lib) \
	    <(sed 's/^library (.*) {$$/library {/' $(BUILD_DIR)/views/$(DESIGN)_$(1)_fast_$(2).lib); then \
	    echo "views: the $(1) model at $(2) differs between the grades"; exit 1; fi
	rm $(BUILD_DIR)/views/$(DESIGN)_$(1)_fast_$(2).lib
	@echo "views: $(DESIGN)_$(1)_$(2).lib serves both grades"

endef

# Every view of the build in BUILD_DIR, models and constraints one session
# for each grade, mode and corner. The sessions are independent and mostly
# single-threaded, so the eight of each kind run side by side.
VIEW_SESSIONS := $(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
                     $(grade).$(mode).$(corner))))
VIEW_JOBS     ?= 8
session_part   = $(word $(1),$(subst ., ,$(2)))

view-sdc.%:
	$(call handoff_sdc,$(call session_part,2,$*),$(call session_part,3,$*),$(call session_part,1,$*))

view-model.%:
	$(call layout,timing_view,GRADE=$(call session_part,1,$*) MODE=$(call session_part,2,$*) \
	    VIEW_CORNER=$(call session_part,3,$*),timing_view_$(call session_part,2,$*)$(call grade_suffix,$(call session_part,1,$*))_$(call session_part,3,$*))

define handoff_views
	rm -rf $(BUILD_DIR)/views
	$(call layout,views)
	$(MAKE) --no-print-directory -j $(VIEW_JOBS) THREADS=2 $(addprefix view-sdc.,$(VIEW_SESSIONS))
	$(MAKE) --no-print-directory -j $(VIEW_JOBS) THREADS=2 $(addprefix view-model.,$(VIEW_SESSIONS))
	$(foreach mode,$(SHARED_MODEL_MODES),$(foreach corner,$(VIEW_CORNERS),$(call shared_model,$(mode),$(corner))))
endef

views: $(FINAL_DB) $(FINAL_DEF) $(GDS)
	$(handoff_views)

# READ-BACK
# Each view is read as the SoC will read it: the abstract and the netlists in
# the layout tools, the GDS in KLayout, and the models and hand-off
# constraints of one grade in the timer, whose port timing is compared with
# the block's own on the final database under that grade's constraints. It
# judges what the build holds and rebuilds nothing.
CHECK_GRADE ?= standard
CHECK_DIR   ?= build/views-check
CHECK_BUILD ?= $(BUILD_DIR)
CHECK_VIEWS ?= $(CHECK_BUILD)/views
CHECK_GDS   ?= $(CHECK_BUILD)/final.gds
CHECK_CONSTRAINTS ?= constraints
CHECK_ENV    = CHECK_DIR=$(CHECK_DIR) CHECK_VIEWS=$(CHECK_VIEWS) CHECK_CONSTRAINTS=$(CHECK_CONSTRAINTS) \
               CHECK_GRADE=$(CHECK_GRADE)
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
	@if [ "$(CHECK_GRADE)" != standard ] && [ "$(CHECK_GRADE)" != fast ]; then \
	    echo "views-check: CHECK_GRADE is standard or fast, not $(CHECK_GRADE)"; exit 1; fi
	rm -rf $(CHECK_DIR)
	@mkdir -p $(CHECK_DIR)
	@for file in $(addprefix $(CHECK_VIEWS)/,$(call view_files,$(CHECK_GRADE))) $(CHECK_GDS); do \
	    if [ ! -s $$file ]; then echo "views-check: $$file is missing or empty"; exit 1; fi; done
	@if grep -nE '^\s*source\b|get_pins|-reference_pin' $(CHECK_VIEWS)/*.sdc; then \
	    echo "views-check: a hand-off SDC sources a file or names a pin inside the block"; exit 1; fi
	$(CHECK_ENV) CHECK_DEF=$(CHECK_BUILD)/final.def openroad -no_splash -exit scripts/check_abstract.tcl | tee $(CHECK_DIR)/abstract.log
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	    $(call check_timer,scripts/views_check_model.tcl,CHECK_MODE=$(mode) CHECK_CORNER=$(corner) \
	        CHECK_MODEL=$(call view_model,$(mode),$(CHECK_GRADE),$(corner)),model_$(mode)_$(corner))))
	klayout -zz -rd gds=$(CHECK_GDS) -rd netlist=$(CHECK_VIEWS)/$(DESIGN).v -rd die_def=$(CHECK_BUILD)/final.def \
	    -r scripts/check_gds.py | tee $(CHECK_DIR)/gds.log
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	    $(call check_timer,scripts/views_check_netlist.tcl,CHECK_MODE=$(mode) CHECK_CORNER=$(corner),netlist_$(mode)_$(corner))))
	$(CHECK_ENV) openroad -no_splash -exit scripts/check_netlists.tcl | tee $(CHECK_DIR)/netlists.log
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	    $(call check_timer,scripts/views_check_block.tcl,CHECK_MODE=$(mode) CHECK_CORNER=$(corner) BUILD_DIR=$(CHECK_BUILD),block_$(mode)_$(corner),$(BLOCK_TIMER))))
	tclsh scripts/compare_arcs.tcl $(CHECK_DIR) $(CHECK_GRADE) | tee $(CHECK_DIR)/arcs.log

# The read-back must fail on an abstract that lost a pin, on a timing model
# cut off part way, on hand-off constraints whose vout_valid setup budget
# was moved by 20 ps, and on shift constraints that hold test_mode and
# scan_en from a file of their own, which the block's timing reads as it
# stands and so loses the registers behind the clock gates. Each damaged set
# of views is a copy of links to the good files with one file written anew.
# At the fast grade the budget is moved in the fast grade's constraints, and
# shift_fast.sdc reads the damaged shift.sdc.
BAD_DIR ?= $(CHECK_DIR)/bad
BAD_SDC  = $(call view_sdc,func,$(CHECK_GRADE),slow)

views-check-bad:
	rm -rf $(BAD_DIR)
	@mkdir -p $(BAD_DIR)
	cp -al $(CHECK_VIEWS) $(BAD_DIR)/pin.views
	awk '/^  PIN vin_sof$$/ {skip = 1} !skip {print} /^  END vin_sof$$/ {skip = 0}' $(CHECK_VIEWS)/$(DESIGN).lef \
	    > $(BAD_DIR)/pin.lef
	mv $(BAD_DIR)/pin.lef $(BAD_DIR)/pin.views/$(DESIGN).lef
	cp -al $(CHECK_VIEWS) $(BAD_DIR)/model.views
	head -c 100000 $(CHECK_VIEWS)/$(DESIGN)_shift_fast.lib > $(BAD_DIR)/model.lib
	mv $(BAD_DIR)/model.lib $(BAD_DIR)/model.views/$(DESIGN)_shift_fast.lib
	cp -al $(CHECK_VIEWS) $(BAD_DIR)/budget.views
	awk '/^set_output_delay .* -max .*\{vout_valid\}/ {$$2 = sprintf("%.4f", $$2 + 20); moved++} {print} \
	    END {exit moved != 1}' $(CHECK_VIEWS)/$(BAD_SDC) > $(BAD_DIR)/budget.sdc
	mv $(BAD_DIR)/budget.sdc $(BAD_DIR)/budget.views/$(BAD_SDC)
	ln -s $(abspath $(CHECK_VIEWS)) $(BAD_DIR)/gates.views
	mkdir -p $(BAD_DIR)/gates.constraints
	cp constraints/*.sdc $(BAD_DIR)/gates.constraints/
	grep -E '^set_case_analysis .*get_ports' constraints/shift.sdc > $(BAD_DIR)/gates.constraints/shift_test.sdc
	awk '/^set_case_analysis .*get_ports/ {if (!moved++) print "source [file join [file dirname [info script]] shift_test.sdc]"; next} \
	    {print} END {exit moved != 2}' constraints/shift.sdc > $(BAD_DIR)/gates.constraints/shift.sdc
	for damage in pin model budget gates; do \
	    if $(MAKE) views-check CHECK_VIEWS=$(BAD_DIR)/$$damage.views CHECK_DIR=$(BAD_DIR)/$$damage \
	        $$(if [ $$damage = gates ]; then echo CHECK_CONSTRAINTS=$(BAD_DIR)/gates.constraints; fi) \
	        > $(BAD_DIR)/$$damage.log 2>&1; then \
	        echo "views-check passed views with the $$damage damage"; exit 1; fi; \
	    tail -n 3 $(BAD_DIR)/$$damage.log; \
	done
	grep -q 'port vin_sof has no pin' $(BAD_DIR)/pin.log
	grep -q '$(DESIGN)_shift_fast.lib line' $(BAD_DIR)/model.log
	grep -q 'arcs: FAIL vout_valid setup, func at slow: hand-off constraints give' $(BAD_DIR)/budget.log
	grep -q 'arcs: FAIL scan_in\[[0-9]*\] setup, shift at slow: the block has no constrained path at this scan port' \
	    $(BAD_DIR)/gates.log

# FAST GRADE
# The same read-back and twin with the fast grade's hand-off constraints and
# the fast grade's block timing, against the same models.
CHECK_FAST_DIR ?= build/views-check-fast

views-check-fast:
	$(MAKE) --no-print-directory views-check CHECK_GRADE=fast CHECK_DIR=$(CHECK_FAST_DIR)

views-check-fast-bad:
	$(MAKE) --no-print-directory views-check-bad CHECK_GRADE=fast CHECK_DIR=$(CHECK_FAST_DIR) \
	    BAD_DIR=$(CHECK_FAST_DIR)/bad

# Steps that the sign-off list takes for the second grade.
GRADE_VIEW_STEPS := views-check-fast views-check-fast-bad

# ABSTRACT AGAINST RELEASE 1.4
# Pins, their order, the ports and the outline must stay as release 1.4 gave
# them. Release 1.4 was a metal-only ECO that kept release 1.3's abstract, so
# the reference is release 1.3's block abstract, rebuilt by the make of
# release 1.4's release commit, and no LEF is kept in the repository.
RELEASE_1_4_COMMIT := 17eb861
RELEASE_1_4_DIR    ?= build/release_1_4

ABSTRACT_NEW       ?= $(CHECK_VIEWS)/$(DESIGN).lef
ABSTRACT_REFERENCE ?= $(RELEASE_1_4_DIR)/views/$(DESIGN).lef
ABSTRACT_DIR       ?= build/abstract-compare

abstract-compare:
	@mkdir -p $(ABSTRACT_DIR)
	tclsh scripts/compare_abstract.tcl $(ABSTRACT_NEW) $(ABSTRACT_REFERENCE) | tee $(ABSTRACT_DIR)/compare.log

# The worktree is named by hash because a clone of the repository has no
# tags, and a clone too shallow to hold the commit fails here. Its build
# must repeat release 1.3's final DEF, which that commit's own start check
# compares by sum, and the sum holds only at the release build's thread
# count (THREADS=8). The sub-make gets none of this make's variables, so
# that a BUILD_DIR given here cannot move the worktree's build.
.PHONY: reference-abstract

reference-abstract:
	if [ ! -e $(RELEASE_1_4_DIR)/src/.git ]; then \
	    git worktree add --detach $(RELEASE_1_4_DIR)/src $(RELEASE_1_4_COMMIT); fi
	test "$$(git -C $(RELEASE_1_4_DIR)/src rev-parse HEAD)" = "$$(git rev-parse $(RELEASE_1_4_COMMIT)^{commit})"
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u BUILD_DIR $(MAKE) --no-print-directory -C $(RELEASE_1_4_DIR)/src \
	    final eco-start-check views THREADS=$(THREADS)
	@mkdir -p $(RELEASE_1_4_DIR)/views
	cp $(RELEASE_1_4_DIR)/src/build/$(DESIGN)/views/$(DESIGN).lef $(RELEASE_1_4_DIR)/views/

# The comparison must fail on a copy of the new abstract with one pin shape
# moved, two pins swapped, the size widened by one site or one pin's
# direction turned.
ABSTRACT_BAD_DIR ?= $(ABSTRACT_DIR)/bad

abstract-compare-bad:
	rm -rf $(ABSTRACT_BAD_DIR)
	@mkdir -p $(ABSTRACT_BAD_DIR)
	awk '/^  PIN vout_valid$$/ {pin = 1} pin && $$1 == "RECT" && !moved {$$2 += 0.024; $$4 += 0.024; moved = 1} {print} \
	    /^  END vout_valid$$/ {pin = 0} END {exit !moved}' $(ABSTRACT_NEW) > $(ABSTRACT_BAD_DIR)/shape.lef
	awk '/^  PIN vin_eol$$/ {held = 1} held {block = block $$0 "\n"; if (/^  END vin_eol$$/) held = 0; next} {print} \
	    /^  END vin_sof$$/ {printf "%s", block; swapped = (block != "")} END {exit !swapped}' $(ABSTRACT_NEW) \
	    > $(ABSTRACT_BAD_DIR)/order.lef
	awk '$$1 == "SIZE" {$$2 += 0.054; widened++} {print} END {exit widened != 1}' $(ABSTRACT_NEW) \
	    > $(ABSTRACT_BAD_DIR)/size.lef
	awk '/^  PIN vout_valid$$/ {pin = 1} pin && $$1 == "DIRECTION" {turned += sub(/OUTPUT/, "INPUT")} {print} \
	    /^  END vout_valid$$/ {pin = 0} END {exit turned != 1}' $(ABSTRACT_NEW) > $(ABSTRACT_BAD_DIR)/direction.lef
	for damage in shape order size direction; do \
	    if $(MAKE) abstract-compare ABSTRACT_NEW=$(ABSTRACT_BAD_DIR)/$$damage.lef ABSTRACT_DIR=$(ABSTRACT_BAD_DIR)/$$damage \
	        > $(ABSTRACT_BAD_DIR)/$$damage.log 2>&1; then \
	        echo "abstract-compare passed an abstract with the $$damage damage"; exit 1; fi; \
	    grep 'FAIL' $(ABSTRACT_BAD_DIR)/$$damage.log; \
	done
	grep -q 'FAIL pin vout_valid shapes differ' $(ABSTRACT_BAD_DIR)/shape.log
	grep -q 'FAIL pin order differs from vin_sof on' $(ABSTRACT_BAD_DIR)/order.log
	grep -q 'FAIL size' $(ABSTRACT_BAD_DIR)/size.log
	grep -q "FAIL pin vout_valid direction 'INPUT', reference 'OUTPUT'" $(ABSTRACT_BAD_DIR)/direction.log
