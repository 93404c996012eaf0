SYNTHESIS   := gatesyn
LAYOUT      := laypnr
EQUIVALENCE := eqcheck
SIMULATOR   := poppy

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RTL    := $(filter-out rtl/sim/%,$(RTL_FILES))

# SLVT stays out unless timing needs it, to keep leakage down in idle.
SYNTH_DONT_USE ?= *_ASAP7_75t_SL

# SYNTHESIS
# $(1) output folder, $(2) modules kept whole for a count per unit, $(3) RTL
# files in place of the design's own.
define synthesize
	@mkdir -p $(1)
	SYNTH_DIR=$(1) THREADS=$(THREADS) LANES=$(LANES) PLATFORM_DIR=$(PLATFORM_DIR) \
	LIB_FILES="$(LIB_SS)" RTL_FILES="$(or $(3),$(SYNTH_RTL))" SDC=constraints/func_fast.sdc \
	DONT_USE_EXTRA="$(SYNTH_DONT_USE)" KEEP_UNITS="$(2)" \
	$(SYNTHESIS) --run-record $(1)/run.json $(SYNTH_SCRIPT) 2>&1 | tee $(1)/synth.log
endef

# LAYOUT
# $(1) script in flow/, $(2) environment words, $(3) log name if not $(1).
# A constraint that names nothing is only a warning in the timer, so the log
# is searched for it and the step fails.
define layout
	@mkdir -p $(BUILD_DIR)/logs
	NETLIST=$(NETLIST) $(2) $(LAYOUT) -exit -no_splash -threads $(THREADS) \
	    -log $(BUILD_DIR)/logs/$(or $(3),$(1)).log flow/$(1).tcl
	@if grep -E '\[WARNING STA-[0-9]+\].*(not found|does nothing)' $(BUILD_DIR)/logs/$(or $(3),$(1)).log; then \
	    echo "$(1): a constraint matches nothing"; exit 1; fi

endef

# One layout stage as a single shell command, for a recipe that expects the
# stage to fail: $(1) script in flow/, $(2) environment words, $(3) log name.
layout_command = NETLIST=$(NETLIST) $(2) $(LAYOUT) -exit -no_splash -threads $(THREADS) \
    -log $(BUILD_DIR)/logs/$(3).log flow/$(1).tcl

# A layout script outside flow/: $(1) its path, $(2) environment words, $(3)
# log name.
define layout_script
	@mkdir -p $(BUILD_DIR)/logs
	NETLIST=$(NETLIST) $(2) $(LAYOUT) -exit -no_splash -threads $(THREADS) \
	    -log $(BUILD_DIR)/logs/$(3).log $(1)

endef

# A layout stage's netlist for the equivalence check, without tap cells.
define export_netlist
	STAGE_DB=$(1) STAGE_NETLIST=$(2) $(LAYOUT) -exit -no_splash tools/write_netlist.tcl
endef

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below. Scan outputs and
# scan_en exist only in the layout and are taken out of the comparison.
define equivalence
	rm -rf $(EQ_DIR)
	@mkdir -p $(EQ_DIR)/in
	$(SYNTHESIS) ref --top $(DESIGN) $(if $(LANES),-G LANES=$(LANES)) $(addprefix --lib ,$(LIB_SS)) \
	    --remove-port scan_out --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(SYNTH_RTL)
	python3 tools/drop_ports.py $(1) $(EQ_DIR)/in/net.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e "s|@LIBERTY@|$$(for lib in $(LIB_SS); do printf "'%s', " $$(realpath $$lib); done | sed 's/, $$//')|" \
	    -e "s|@THREADS@|$(THREADS)|" tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQUIVALENCE) --config job.yaml
endef

# SIMULATION
# One of the project's own benches in four states: $(1) file list, $(2) top
# module, $(3) seed, $(4) plusargs, $(5) log.
SIMULATION_THREADS ?= 3

define simulate
	$(SIMULATOR) sim -f $(1) --top $(2) --seed $(3) --threads $(SIMULATION_THREADS) --timescale 1ns/1ps \
	    $(4) 2>&1 | tee $(5)

endef
