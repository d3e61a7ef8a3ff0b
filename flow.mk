FLOW_DIR  ?= build/flow
export FLOW_DIR
STAMP_DIR := $(FLOW_DIR)/stamps
OPENROAD  ?= openroad
KLAYOUT   ?= klayout

ORFS_ARGS = -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) NTONES=$(NTONES) \
  WORK_HOME=$(abspath $(FLOW_DIR)) RESULTS_DIR=$(abspath $(FLOW_DIR)/results) \
  LOG_DIR=$(abspath $(FLOW_DIR)/logs) REPORTS_DIR=$(abspath $(FLOW_DIR)/reports) \
  OBJECTS_DIR=$(abspath $(FLOW_DIR)/objects)

RTL_FILES   := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_FILES   := $(wildcard constraints/jig_func.sdc constraints/jig_common.sdc)
SRAM_VIEWS  := $(foreach macro,sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8,\
  build/views/lef/$(macro).lef build/views/lib/$(macro).lib)
STAGE_SETUP := flow/load.tcl $(SDC_FILES)

.PHONY: synth floorplan global-place place flow-ci floorplan-check floorplan-check-fault place-image FORCE

# CONTENT STAMPS
# A stamp is rewritten only when the hashes of its inputs change, so a stage reruns on new
# content and not on a newer time alone.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMP_DIR)/views.sha: scripts/sram_views.py FORCE
	$(stamp)
$(STAMP_DIR)/synth.sha: design.json $(RTL_FILES) flow/config.mk $(SDC_FILES) $(STAMP_DIR)/views.sha FORCE
	$(stamp)
$(STAMP_DIR)/floorplan.sha: $(FLOW_DIR)/results/1_2_yosys.v flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
  flow/pdn.tcl flow/scan_replace.tcl $(STAGE_SETUP) FORCE
	$(stamp)
$(STAMP_DIR)/global_place.sha: $(FLOW_DIR)/2_5_scan.odb flow/global_place.tcl flow/scan_stitch.tcl \
  $(STAGE_SETUP) FORCE
	$(stamp)
$(STAMP_DIR)/place.sha: $(FLOW_DIR)/3_1_global_place.odb flow/place.tcl flow/report_place.tcl \
  $(STAGE_SETUP) FORCE
	$(stamp)

# SRAM VIEWS
$(SRAM_VIEWS): $(STAMP_DIR)/views.sha
	$(PYTHON) scripts/sram_views.py --out build/views

# SYNTHESIS
# The netlist is also kept as results/1_synth.v, the name that sign-off reads.
synth: $(FLOW_DIR)/results/1_2_yosys.v

$(FLOW_DIR)/results/1_2_yosys.v: $(STAMP_DIR)/synth.sha $(SRAM_VIEWS)
	mkdir -p $(FLOW_DIR)
	$(MAKE) $(ORFS_ARGS) clean_synth
	TMPDIR=/tmp $(MAKE) $(ORFS_ARGS) $(abspath $@)
	cp $@ $(FLOW_DIR)/results/1_synth.v
	grep -E "jig_top$$|Chip area for top" $(FLOW_DIR)/reports/synth_stat.txt

# FLOORPLAN
# Outline, macros, pins, power grid with taps, then the scan flops
floorplan: $(FLOW_DIR)/2_5_scan.odb

$(FLOW_DIR)/2_5_scan.odb: $(STAMP_DIR)/floorplan.sha
	rm -f $(FLOW_DIR)/2_*.odb
	$(OPENROAD) -no_init -log $(FLOW_DIR)/floorplan.log -exit flow/floorplan.tcl
	$(OPENROAD) -no_init -log $(FLOW_DIR)/macros.log -exit flow/macros.tcl
	$(OPENROAD) -no_init -log $(FLOW_DIR)/pins.log -exit flow/pins.tcl
	$(OPENROAD) -no_init -log $(FLOW_DIR)/pdn.log -exit flow/pdn.tcl
	$(OPENROAD) -no_init -log $(FLOW_DIR)/scan_replace.log -exit flow/scan_replace.tcl

# PLACEMENT
global-place: $(FLOW_DIR)/3_1_global_place.odb

$(FLOW_DIR)/3_1_global_place.odb: $(STAMP_DIR)/global_place.sha
	rm -f $@
	$(OPENROAD) -no_init -log $(FLOW_DIR)/global_place.log -exit flow/global_place.tcl

place: $(FLOW_DIR)/3_place.odb

$(FLOW_DIR)/3_place.odb: $(STAMP_DIR)/place.sha
	rm -f $@
	$(OPENROAD) -no_init -log $(FLOW_DIR)/place.log -exit flow/place.tcl
	$(OPENROAD) -no_init -log $(FLOW_DIR)/report_place.log -exit flow/report_place.tcl

place-image: $(FLOW_DIR)/place.png

$(FLOW_DIR)/place.png: $(FLOW_DIR)/3_place.odb flow/layout_image.py
	$(KLAYOUT) -zz -r flow/layout_image.py -rd boxes=$(FLOW_DIR)/place_boxes.txt -rd image=$@

# CONTINUOUS INTEGRATION
# Through global placement. Fails on a constraint that matches nothing, an unconstrained
# endpoint, an illegal macro or an unconnected supply.
flow-ci: $(FLOW_DIR)/3_1_global_place.odb
	$(OPENROAD) -no_init -log $(FLOW_DIR)/ci_checks.log -exit flow/ci_checks.tcl
	@! grep -E "STA-[0-9]+\].* not found" $(FLOW_DIR)/global_place.log $(FLOW_DIR)/ci_checks.log
	@grep -q "CI CHECKS 0 failures" $(FLOW_DIR)/ci_checks.log

floorplan-check: $(FLOW_DIR)/3_1_global_place.odb
	CHECK_ODB=$(FLOW_DIR)/3_1_global_place.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The same check on a database with one SRAM turned over must fail
floorplan-check-fault: $(FLOW_DIR)/3_1_global_place.odb
	@if CHECK_ODB=$(FLOW_DIR)/3_1_global_place.odb CHECK_FAULT=orientation \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl; then \
	  echo "check passed a wrong orientation"; exit 1; \
	else \
	  echo "check failed on the wrong orientation, as it must"; \
	fi

FORCE:
