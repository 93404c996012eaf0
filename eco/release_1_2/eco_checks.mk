# RELEASE 1.2 OWN CHECKS
# The own checks of mk/checks.mk and mk/views.mk on the ECO's final views in
# build/eco, each called with the ECO's inputs, and their failing twins. The
# CRC unit adds its own twins where a base twin cannot reach it. None of
# these targets builds the ECO or the layout: a missing input fails the check.
ECO_CHECKS     := scan-shift fourstate power-ratio sram-enables slvt-share utilization clock-report views-check
ECO_OWN_DIR    := $(ECO_DIR)/owncheck
ECO_VIEW_DIR   := $(ECO_DIR)/views
ECO_CRC_GATE   := u_output_crc.u_gate_crc
ECO_GATES      := 128
ECO_POWER_TB   := $(ECO_SRC)/tb/sr_model.sv $(ECO_SRC)/tb/blondin_sr_tb.sv
ECO_SIM_MODELS := $(ECO_OWN_DIR)/cells/asap7_ss_cells.v $(addprefix $(ECO_SRC)/rtl/sim/,$(notdir $(wildcard rtl/sim/*.v)))

# Release 1.2's absolute bounds beside the ratios: idle 0.90 mW, bicubic-only
# release 1.1's 3.61 mW and 0.3 mW, full load release 1.1's 15.87 mW and 0.5 mW.
ECO_CEILINGS := POWER_IDLE_MAX_MW=0.90 POWER_BICUBIC_MAX_MW=3.91 POWER_FULL_MAX_MW=16.37

# None of these scripts reads BUILD_DIR. It only keeps the layout tool's logs
# out of build/blondin_sr, in a folder that no layout target names.
ECO_VIEWS := OWN_DIR=$(ECO_OWN_DIR) OWN_NETLIST=$(ECO_VIEW_DIR)/$(DESIGN).v OWN_DEF=$(ECO_DEF) \
             OWN_SPEF=$(ECO_VIEW_DIR)/$(DESIGN)_slow.spef BUILD_DIR=$(ECO_OWN_DIR)/layout \
             SIM_MODELS="$(ECO_SIM_MODELS)" POWER_TB="$(ECO_POWER_TB)" POWER_CEILINGS="$(ECO_CEILINGS)"

# Sub-makes read the same makefile as this one.
ECO_MAKE_FLAGS := --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: eco-own-checks eco-own-checks-bad $(addprefix eco-,$(ECO_CHECKS)) $(addsuffix -bad,$(addprefix eco-,$(ECO_CHECKS)))

# One after another, because the power and SRAM enable checks share their
# simulations. Every check runs whatever the others gave.
define eco_run_all
	@failed=""; \
	for check in $(1); do \
	    start=$$(date +%s); \
	    if $(MAKE) $(ECO_MAKE_FLAGS) $$check; then verdict=pass; else verdict=FAIL; failed="$$failed $$check"; fi; \
	    echo "$$(date +%T) $$verdict $$check after $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
endef

eco-own-checks:
	$(call eco_run_all,$(addprefix eco-,$(ECO_CHECKS)))

eco-own-checks-bad:
	$(call eco_run_all,$(addsuffix -bad,$(addprefix eco-,$(ECO_CHECKS))))

# SCAN SHIFT
eco-scan-shift: $(ECO_STAMP)
	$(MAKE) $(ECO_MAKE_FLAGS) scan-shift $(ECO_VIEWS)

# The base twins cut chain 5 in its middle. The third cuts a chain inside the
# CRC unit's segment.
eco-scan-shift-bad: $(ECO_STAMP)
	$(MAKE) $(ECO_MAKE_FLAGS) scan-shift-bad $(ECO_VIEWS)
	@mkdir -p $(ECO_OWN_DIR)/scan_bad
	python3 scripts/scan_shift.py damage $(ECO_VIEW_DIR)/$(DESIGN).v $(ECO_OWN_DIR)/scan_bad/crc.v --kind link --match u_output_crc.
	if $(MAKE) $(ECO_MAKE_FLAGS) scan-shift $(filter-out OWN_NETLIST=%,$(ECO_VIEWS)) OWN_NETLIST=$(ECO_OWN_DIR)/scan_bad/crc.v \
	    SCAN_DIR=$(ECO_OWN_DIR)/scan_bad/crc; then \
	    echo "scan-shift passed a netlist with a CRC segment cut"; exit 1; fi

# FOUR-STATE RUN
# The patched RTL, with all 128 gates sampled (release 1.1's 127 and the CRC
# gate), the CRC gate named, and the two new registers read after each reset.
ECO_FOURSTATE_ARGS := +min_gates=$(ECO_GATES) +expect_gate=$(ECO_CRC_GATE) +read_crc
ECO_FOURSTATE_BAD  := $(ECO_OWN_DIR)/fourstate_bad

eco-fourstate: $(ECO_STAMP)
	$(MAKE) $(ECO_MAKE_FLAGS) fourstate FOURSTATE_DIR=$(ECO_OWN_DIR)/fourstate FOURSTATE_RTL="$(ECO_RTL)" \
	    FOURSTATE_ARGS="$(ECO_FOURSTATE_ARGS)"
	@grep -h -E '^clock gate |^OUTPUT_CRC' $(ECO_OWN_DIR)/fourstate/seed*.log

# $(1) run folder, $(2) damaged copy of the patched file $(3)
define eco_fourstate_twin
	if $(MAKE) $(ECO_MAKE_FLAGS) fourstate FOURSTATE_DIR=$(1) FOURSTATE_ARGS="$(ECO_FOURSTATE_ARGS)" \
	    FOURSTATE_RTL="$(filter-out $(ECO_SRC)/rtl/$(3),$(ECO_RTL)) $(2)"; then \
	    echo "fourstate passed the damaged copy $(2)"; exit 1; fi

endef

# The base twin's sender reset, an enable term of the CRC gate from a
# register without reset, and the CRC result registers without reset.
eco-fourstate-bad: $(ECO_STAMP)
	@mkdir -p $(ECO_FOURSTATE_BAD)
	python3 tests/fourstate/drop_reset.py $(ECO_SRC)/rtl/output_store.v send_active $(ECO_FOURSTATE_BAD)/output_store.v
	$(call eco_fourstate_twin,$(ECO_FOURSTATE_BAD)/send,$(ECO_FOURSTATE_BAD)/output_store.v,output_store.v)
	sed -E 's/(\.enable +\(rst \| vout_valid \| frame_abort)\)/\1 | crc[31])/' $(ECO_SRC)/rtl/output_crc.v \
	    > $(ECO_FOURSTATE_BAD)/output_crc_gate.v
	@if cmp -s $(ECO_SRC)/rtl/output_crc.v $(ECO_FOURSTATE_BAD)/output_crc_gate.v; then \
	    echo "eco-fourstate-bad: the edit of the CRC gate's enable matched nothing"; exit 1; fi
	$(call eco_fourstate_twin,$(ECO_FOURSTATE_BAD)/gate,$(ECO_FOURSTATE_BAD)/output_crc_gate.v,output_crc.v)
	grep -q '^GATE ENABLE UNKNOWN .*u_gate_crc' $(ECO_FOURSTATE_BAD)/gate/seed1.log
	python3 tests/fourstate/drop_reset.py $(ECO_SRC)/rtl/output_crc.v output_crc $(ECO_FOURSTATE_BAD)/output_crc_reset.v
	$(call eco_fourstate_twin,$(ECO_FOURSTATE_BAD)/result,$(ECO_FOURSTATE_BAD)/output_crc_reset.v,output_crc.v)
	grep -q '^apb_prdata (read done): .* unknown, the first at' $(ECO_FOURSTATE_BAD)/result/seed1.log

# POWER RATIO AND SRAM ENABLES
# The base windows, run with the patched testbench on the ECO netlist.
eco-power-ratio: $(ECO_STAMP)
	$(MAKE) $(ECO_MAKE_FLAGS) power-ratio $(ECO_VIEWS)

# Bicubic-only activity as idle must miss both the idle ratio and the idle
# bound in mW. Full load without its blanking part, and the blanking window
# as bicubic-only, must miss the full-load and bicubic-only bounds in mW
# while both ratios still pass.
ECO_POWER_DIR := $(ECO_OWN_DIR)/power
ECO_POWER_LOG := $(ECO_OWN_DIR)/layout/logs/power_ratio.log
ECO_BAD_WINDOWS := full=$(ECO_POWER_DIR)/full_active.vcd:1 bicubic=$(ECO_POWER_DIR)/full_blank.vcd \
                   idle=$(ECO_POWER_DIR)/idle.vcd idle=$(ECO_POWER_DIR)/idle_lost.vcd

eco-power-ratio-bad: $(ECO_STAMP)
	$(MAKE) $(ECO_MAKE_FLAGS) power-ratio-bad $(ECO_VIEWS)
	grep -E '^FAIL idle +standard cells [0-9.]+ mW, limit 0.90 mW' $(ECO_POWER_LOG)
	if $(MAKE) $(ECO_MAKE_FLAGS) power-ratio $(ECO_VIEWS) POWER_WINDOWS="$(ECO_BAD_WINDOWS)"; then \
	    echo "power-ratio passed full load without blanking and blanking as bicubic-only"; exit 1; fi
	grep -E '^FAIL full +standard cells [0-9.]+ mW, limit 16.37 mW' $(ECO_POWER_LOG)
	grep -E '^FAIL bicubic +standard cells [0-9.]+ mW, limit 3.91 mW' $(ECO_POWER_LOG)
	grep -E '^PASS (bicubic|idle) .* of full load' $(ECO_POWER_LOG)

eco-sram-enables: $(ECO_STAMP)
	$(MAKE) $(ECO_MAKE_FLAGS) sram-enables $(ECO_VIEWS)

eco-sram-enables-bad: $(ECO_STAMP)
	$(MAKE) $(ECO_MAKE_FLAGS) sram-enables-bad $(ECO_VIEWS)

# SLVT SHARE AND UTILIZATION
eco-slvt-share:
	$(MAKE) $(ECO_MAKE_FLAGS) slvt-share $(ECO_VIEWS)

eco-slvt-share-bad:
	$(MAKE) $(ECO_MAKE_FLAGS) slvt-share-bad $(ECO_VIEWS)

# The ECO has no floorplan of its own, so its final DEF is read. It holds the
# clock tree, hold and ECO cells beside the floorplan's, and its core must
# still be the frozen one.
eco-utilization:
	$(MAKE) $(ECO_MAKE_FLAGS) utilization $(ECO_VIEWS) UTILIZATION_DEF=$(ECO_DEF)

eco-utilization-bad:
	$(MAKE) $(ECO_MAKE_FLAGS) utilization-bad $(ECO_VIEWS) UTILIZATION_DEF=$(ECO_DEF)

# CLOCK REPORT
# The base target depends on the frozen final database, so the script is
# called here on the ECO's, from the folder that ECO_CLOCK_DIR names. The
# CRC gate's registers are set beside the output registers.
ECO_CLOCK_DIR ?= $(ECO_DIR)
ECO_CLOCK_BAD := $(ECO_OWN_DIR)/clock_bad

eco-clock-report: private BUILD_DIR := $(ECO_CLOCK_DIR)
eco-clock-report:
	@test -s $(ECO_CLOCK_DIR)/final.odb || { echo "eco-clock-report: $(ECO_CLOCK_DIR)/final.odb is missing"; exit 1; }
	$(call layout_script,scripts/clock_report.tcl,BUILD_DIR=$(ECO_CLOCK_DIR) CLOCK_BANKS=$(ECO_CRC_GATE),clock_report)
	@grep -A 5 '^Bank registers against' $(ECO_CLOCK_DIR)/reports/clock_final.rpt

# Release 1.1's database, which has no CRC gate, given in place of the ECO's.
eco-clock-report-bad:
	rm -rf $(ECO_CLOCK_BAD)
	@mkdir -p $(ECO_CLOCK_BAD)
	ln -s $(abspath $(FINAL_DB)) $(ECO_CLOCK_BAD)/final.odb
	if $(MAKE) $(ECO_MAKE_FLAGS) eco-clock-report ECO_CLOCK_DIR=$(ECO_CLOCK_BAD); then \
	    echo "clock-report found the CRC gate in release 1.1's database"; exit 1; fi
	grep 'no register is clocked through $(ECO_CRC_GATE)' $(ECO_CLOCK_BAD)/logs/clock_report.log

# VIEWS READ-BACK
eco-views-check:
	$(MAKE) $(ECO_MAKE_FLAGS) views-check CHECK_BUILD=$(ECO_DIR) CHECK_DIR=$(ECO_OWN_DIR)/views-check

eco-views-check-bad:
	$(MAKE) $(ECO_MAKE_FLAGS) views-check-bad CHECK_BUILD=$(ECO_DIR) BAD_DIR=$(ECO_OWN_DIR)/views-check-bad
