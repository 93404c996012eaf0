# RELEASE 1.2: OUTPUT CRC BY FUNCTIONAL ECO
# Release 1.1's RTL and scripts stay as they are, and make still builds its
# final database in build/blondin_sr. The patch in eco/ goes onto a copy of
# rtl/ and tb/, whose full synthesis is the reference netlist, and the ECO
# script adds the new logic to release 1.1's final database in build/eco.
ECO_DIR       := build/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_PATCH     := eco/output_crc.patch
ECO_STAMP     := $(ECO_SRC)/patched.stamp
ECO_RTL       := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(SYNTH_RTL)) $(ECO_SRC)/rtl/output_crc.v
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST   := $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_CELLS     := $(ECO_DIR)/new_logic.tcl
ECO_DB        := $(ECO_DIR)/final.odb
ECO_DEF       := $(ECO_DIR)/final.def
ECO_GDS       := $(ECO_DIR)/final.gds
ECO_SIGNOFF   := build/signoff-eco

# The start's final DEF as release 1.1's release run wrote it. The ECO
# refuses any other start.
RELEASE_1_1_DEF_MD5 := c39fbd30d2b55669d355bf0897260247

.PHONY: eco-source eco-synth eco eco-gds eco-views eco-start-check eco-bench eco-signoff-run eco-picture

# PATCHED SOURCES
eco-source: $(ECO_STAMP)

$(ECO_STAMP): $(ECO_PATCH) $(RTL_FILES) $(wildcard tb/*.sv)
	rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch -i $(abspath $(ECO_PATCH))
	touch $@

# SYNTHESIS
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_STAMP) $(SDC_FILES) $(LIB_SS) $(SYNTH_SCRIPT)
	$(call synthesize,$(ECO_SYNTH_DIR),,$(ECO_RTL))

$(ECO_CELLS): $(ECO_NETLIST) $(NETLIST) eco/new_logic.py
	python3 eco/new_logic.py $(ECO_NETLIST) $(NETLIST) $@ | tee $(ECO_DIR)/new_logic.log

# ECO
eco-start-check: $(FINAL_DEF)
	@sum=$$(md5sum < $(FINAL_DEF) | cut -d' ' -f1); \
	if [ "$$sum" != "$(RELEASE_1_1_DEF_MD5)" ]; then \
	    echo "eco: $(FINAL_DEF) is not release 1.1's final DEF ($$sum)"; exit 1; fi; \
	echo "eco: $(FINAL_DEF) is release 1.1's final DEF"

eco: $(ECO_DB)

$(ECO_DB) $(ECO_DEF) &: private BUILD_DIR := $(ECO_DIR)
$(ECO_DB) $(ECO_DEF) &: $(FINAL_DB) $(ECO_CELLS) eco/output_crc.tcl eco/output_crc_settings.tcl $(FLOW_SETUP)
	$(MAKE) --no-print-directory eco-start-check
	$(call layout_script,eco/output_crc.tcl,ECO_START_DB=$(FINAL_DB) ECO_CELLS=$(ECO_CELLS),eco)

# GDS
eco-gds: $(ECO_GDS)

$(ECO_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(LAYOUT_LEFS) --reference-dir $(ECO_DIR)

$(ECO_GDS): $(ECO_DEF) $(ECO_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$< \
	    -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	    -rd tech_file=$(ECO_DIR)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py

# VIEWS
eco-views: private BUILD_DIR := $(ECO_DIR)
eco-views: $(ECO_DB) $(ECO_GDS)
	rm -rf $(ECO_DIR)/views
	$(call layout,views)
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	    $(call layout,handoff_sdc,MODE=$(mode) VIEW_CORNER=$(corner),handoff_sdc_$(mode)_$(corner))))
	$(foreach corner,$(VIEW_CORNERS),$(call layout,timing_view,VIEW_CORNER=$(corner),timing_view_$(corner)))

# SIGN-OFF
# The patched testbench on the patched RTL, for CI.
eco-bench: $(ECO_STAMP)
	signoff run signoff/$(DESIGN)_eco.toml --only bench --out build/signoff-eco-bench -j $(THREADS)

eco-signoff-run:
	signoff run signoff/$(DESIGN)_eco.toml --out $(ECO_SIGNOFF) -j $(THREADS) $(if $(RELEASE),--release)

# PICTURE
# The ECO build with its new cells in red, for the documents.
eco-picture: $(ECO_DEF)
	klayout -zz -rd def_file=$(ECO_DEF) -rd lefs="$(filter-out %tech_1x_201209.lef,$(LAYOUT_LEFS))" \
	    -rd cells=$(ECO_DIR)/new_cells.txt -rd out=doc/layout_eco.png -r scripts/eco_picture.py
