# RELEASE 1.4: CUT LINE REPAIR BY METAL-ONLY ECO
# Release 1.3's RTL and scripts stay as they are, and make still builds its
# final database in build/blondin_sr. The patch in eco/ goes onto a copy of
# rtl/ and tb/, whose full synthesis is the reference netlist, and the ECO
# script rewires spare cells of release 1.3's final database into build/eco.
# The flow's own timing ECO stage keeps the names eco and ECO_DB, so the
# targets here are named eco-*.
ECO_DIR        := build/eco
ECO_SRC        := $(ECO_DIR)/src
ECO_PATCH      := eco/cut_line.patch
ECO_STAMP      := $(ECO_SRC)/patched.stamp
ECO_RTL        := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(SYNTH_RTL))
ECO_SYNTH_DIR  := $(ECO_DIR)/synth
ECO_NETLIST    := $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_SCRIPT     := eco/cut_line.tcl
ECO_SETTINGS   := $(filter-out $(ECO_SCRIPT),$(wildcard eco/*.tcl))
ECO_START_SPEF := $(BUILD_DIR)/final.spef
ECO_START_NET  := $(ECO_DIR)/start.v
ECO_POINTS     := $(ECO_DIR)/cut_points.tcl
ECO_FINAL_DB   := $(ECO_DIR)/final.odb
ECO_FINAL_DEF  := $(ECO_DIR)/final.def
ECO_GDS        := $(ECO_DIR)/final.gds
ECO_SIGNOFF    := build/signoff-eco

# Release 1.3's final DEF as this tree rebuilds it (the same sum on two
# rebuilds). The ECO refuses any other start.
RELEASE_1_3_DEF_MD5 := 0d48b380af4f9fad413eb03c25eff0ee

.PHONY: eco-source eco-synth eco-start-check eco-layout eco-gds eco-views eco-bench eco-signoff-run eco-picture

# PATCHED SOURCES
eco-source: $(ECO_STAMP)

$(ECO_STAMP): $(ECO_PATCH) $(RTL_FILES) $(wildcard tb/*.sv)
	rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch -i $(abspath $(ECO_PATCH))
	touch $@

# SYNTHESIS
# The reference netlist for the equivalence check.
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_STAMP) $(SDC_FILES) $(LIB_SS) $(SYNTH_SCRIPT)
	$(call synthesize,$(ECO_SYNTH_DIR),,$(ECO_RTL))

# START
# It judges the DEF that the build holds and rebuilds nothing.
eco-start-check:
	@test -s $(FINAL_DEF) || { echo "eco-start-check: $(FINAL_DEF) is missing"; exit 1; }
	@sum=$$(md5sum < $(FINAL_DEF) | cut -d' ' -f1); \
	if [ "$$sum" != "$(RELEASE_1_3_DEF_MD5)" ]; then \
	    echo "eco-start-check: $(FINAL_DEF) is not release 1.3's final DEF ($$sum)"; exit 1; fi; \
	echo "eco-start-check: $(FINAL_DEF) is release 1.3's final DEF"

# REPAIR POINTS
# The nets that the repair taps and the pins that it moves, found by function
# in the start's netlist, since the start's gate and net names follow no RTL
# name.
$(ECO_START_NET): $(FINAL_DB)
	@mkdir -p $(@D)
	$(call export_netlist,$(FINAL_DB),$@)

# The cell libraries alone: with the SRAMs' Liberty the search had not ended
# after 30 minutes.
ECO_POINT_LIBS := $(filter $(LIB_DIR)/asap7sc7p5t_%,$(LIB_SS))

$(ECO_POINTS): $(ECO_START_NET) eco/find_points.py $(ECO_POINT_LIBS)
	python3 eco/find_points.py $(ECO_START_NET) $@ $(ECO_POINT_LIBS) | tee $(ECO_DIR)/find_points.log

# ECO
eco-layout: $(ECO_FINAL_DB)

$(ECO_FINAL_DB) $(ECO_FINAL_DEF) &: private BUILD_DIR := $(ECO_DIR)
$(ECO_FINAL_DB) $(ECO_FINAL_DEF) &: $(FINAL_DB) $(ECO_NETLIST) $(ECO_POINTS) $(ECO_SCRIPT) $(ECO_SETTINGS) $(FLOW_SETUP)
	$(MAKE) --no-print-directory eco-start-check
	@test -s $(ECO_START_SPEF) || { echo "eco-layout: $(ECO_START_SPEF) is missing"; exit 1; }
	$(call layout_script,$(ECO_SCRIPT),ECO_START_DB=$(FINAL_DB) ECO_START_SPEF=$(ECO_START_SPEF) \
	    ECO_NETLIST=$(ECO_NETLIST) ECO_POINTS=$(ECO_POINTS) BUILD_DIR=$(ECO_DIR),eco_cut_line)
	$(call layout_script,eco/repair_timing.tcl,BUILD_DIR=$(ECO_DIR),eco_repair_timing)
	tail -n 1 $(ECO_DIR)/repair_timing.txt

# GDS
eco-gds: $(ECO_GDS)

$(ECO_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(LAYOUT_LEFS) --reference-dir $(ECO_DIR)

$(ECO_GDS): $(ECO_FINAL_DEF) $(ECO_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$< \
	    -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	    -rd tech_file=$(ECO_DIR)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py

# VIEWS
# The base's hand-off views, both modes at both corners, into build/eco/views.
eco-views: private BUILD_DIR := $(ECO_DIR)
eco-views: $(ECO_FINAL_DB) $(ECO_FINAL_DEF) $(ECO_GDS)
	$(handoff_views)

# SIGN-OFF
# The patched testbench on the patched RTL, for CI.
eco-bench: $(ECO_STAMP)
	signoff run signoff/$(DESIGN)_eco.toml --only bench --out build/signoff-eco-bench -j $(THREADS)

eco-signoff-run:
	signoff run signoff/$(DESIGN)_eco.toml --out $(ECO_SIGNOFF) -j $(THREADS) $(if $(RELEASE),--release)

# PICTURE
# The ECO build with the spares that the repair uses and their nets, from
# the lists that the ECO script writes beside its database.
eco-picture: $(ECO_FINAL_DEF)
	klayout -zz -rd def_file=$(ECO_FINAL_DEF) -rd lefs="$(filter-out %tech_1x_201209.lef,$(LAYOUT_LEFS))" \
	    -rd cells=$(ECO_DIR)/repair_cells.txt -rd nets=$(ECO_DIR)/repair_nets.txt \
	    -rd out=doc/layout_eco.png -r scripts/repair_picture.py
