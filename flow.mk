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

.PHONY: synth floorplan global-place place cts global-route route final repair flow-ci floorplan-check floorplan-check-fault \
  place-image route-image units-image clock-image spares-image FORCE

# CONTENT STAMPS
# A stamp is rewritten only when the hashes of its inputs change, so a stage reruns on new
# content and not on a newer time alone.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The SRAM views are shared by every flow folder, so their stamp stays beside them.
build/views/views.sha: scripts/sram_views.py FORCE
	$(stamp)
$(STAMP_DIR)/synth.sha: design.json $(RTL_FILES) flow/config.mk $(SDC_FILES) build/views/views.sha FORCE
	$(stamp)
$(STAMP_DIR)/floorplan.sha: $(FLOW_DIR)/results/1_2_yosys.v flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
  flow/pdn.tcl flow/scan_replace.tcl $(STAGE_SETUP) FORCE
	$(stamp)
$(STAMP_DIR)/global_place.sha: $(FLOW_DIR)/2_5_scan.odb flow/global_place.tcl flow/scan_stitch.tcl flow/spare_rules.tcl \
  $(STAGE_SETUP) FORCE
	$(stamp)
$(STAMP_DIR)/place.sha: $(FLOW_DIR)/3_1_global_place.odb flow/place.tcl flow/spares.tcl flow/spare_rules.tcl \
  flow/report_place.tcl \
  $(STAGE_SETUP) FORCE
	$(stamp)
$(STAMP_DIR)/cts.sha: $(FLOW_DIR)/3_place.odb flow/cts.tcl flow/cts_hold.tcl flow/cts_shift.tcl flow/cts_setup.tcl \
  flow/report_stage.tcl $(STAGE_SETUP) constraints/jig_shift.sdc FORCE
	$(stamp)
$(STAMP_DIR)/global_route.sha: $(FLOW_DIR)/4_cts.odb flow/global_route.tcl flow/report_stage.tcl \
  $(STAGE_SETUP) FORCE
	$(stamp)
$(STAMP_DIR)/detail_route.sha: $(FLOW_DIR)/5_1_grt.odb flow/detail_route.tcl $(STAGE_SETUP) FORCE
	$(stamp)
$(STAMP_DIR)/finish.sha: $(FLOW_DIR)/5_2_route.odb flow/finish.tcl flow/report_stage.tcl $(STAGE_SETUP) FORCE
	$(stamp)

# SRAM VIEWS
$(SRAM_VIEWS): build/views/views.sha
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

# CLOCK TREE
# The tree and its setup repair at ss, hold at ff in the functional and the shift mode, then setup
# at ss again. Each session loads one corner (STA_CORNER), as sign-off does: with both loaded,
# cfg_clk mixes their latencies up to the divider. The report takes one session a corner.
cts: $(FLOW_DIR)/4_cts.odb

$(FLOW_DIR)/4_cts.odb: $(STAMP_DIR)/cts.sha
	rm -f $@ $(FLOW_DIR)/4_1_cts.odb $(FLOW_DIR)/4_2_cts.odb $(FLOW_DIR)/4_3_cts.odb
	STA_CORNER=slow $(OPENROAD) -no_init -log $(FLOW_DIR)/cts.log -exit flow/cts.tcl
	STA_CORNER=fast $(OPENROAD) -no_init -log $(FLOW_DIR)/cts_hold.log -exit flow/cts_hold.tcl
	STA_CORNER=fast $(OPENROAD) -no_init -log $(FLOW_DIR)/cts_shift.log -exit flow/cts_shift.tcl
	STA_CORNER=slow $(OPENROAD) -no_init -log $(FLOW_DIR)/cts_setup.log -exit flow/cts_setup.tcl
	REPORT_STAGE=cts STA_CORNER=slow $(OPENROAD) -no_init -log $(FLOW_DIR)/report_cts_slow.log -exit flow/report_stage.tcl
	REPORT_STAGE=cts STA_CORNER=fast $(OPENROAD) -no_init -log $(FLOW_DIR)/report_cts_fast.log -exit flow/report_stage.tcl
	REPORT_STAGE=cts REPORT_MODE=shift STA_CORNER=fast $(OPENROAD) -no_init -log $(FLOW_DIR)/report_cts_shift_fast.log \
	  -exit flow/report_stage.tcl
	CLOCK_REPORT_DB=$(FLOW_DIR)/4_cts.odb STA_CORNER=slow $(OPENROAD) -no_init -log $(FLOW_DIR)/clock_tree_cts.log \
	  -exit flow/clock_report.tcl

# ROUTING
global-route: $(FLOW_DIR)/5_1_grt.odb

$(FLOW_DIR)/5_1_grt.odb: $(STAMP_DIR)/global_route.sha
	rm -f $@
	STA_CORNER=slow $(OPENROAD) -no_init -log $(FLOW_DIR)/global_route.log -exit flow/global_route.tcl
	REPORT_STAGE=grt $(OPENROAD) -no_init -log $(FLOW_DIR)/report_grt.log -exit flow/report_stage.tcl

route: $(FLOW_DIR)/5_2_route.odb

$(FLOW_DIR)/5_2_route.odb: $(STAMP_DIR)/detail_route.sha
	rm -f $@
	$(OPENROAD) -no_init -log $(FLOW_DIR)/detail_route.log -exit flow/detail_route.tcl

# FINAL DATABASE AND GDS
# The KLayout technology names its LEFs relative to the DEF's folder, so the DEF is streamed
# from results/ next to it; from elsewhere the GDS would lose its vias.
final: $(FLOW_DIR)/results/6_final.gds

$(FLOW_DIR)/results/6_final.odb: $(STAMP_DIR)/finish.sha
	rm -f $@
	$(OPENROAD) -no_init -log $(FLOW_DIR)/finish.log -exit flow/finish.tcl
	REPORT_STAGE=final $(OPENROAD) -no_init -log $(FLOW_DIR)/report_final.log -exit flow/report_stage.tcl

PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
STREAM_LEFS  := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
  $(filter %.lef,$(SRAM_VIEWS))
STREAM_GDS   := $(wildcard $(PLATFORM_DIR)/gds/*.gds) \
  $(foreach macro,sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8,\
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)

define stream_gds
	mkdir -p $(1)/objects
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sky130hd.lyt \
	  --output $(1)/objects/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(1)/results
	$(KLAYOUT) -zz -rd design_name=jig_top -rd in_def=$(1)/results/6_final.def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file="" -rd out_file=$(1)/results/6_final.gds \
	  -rd tech_file=$(1)/objects/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(1)/gds.log
	@! grep -E "^\[ERROR\]|not found" $(1)/gds.log
endef

$(FLOW_DIR)/results/6_final.gds: $(FLOW_DIR)/results/6_final.odb
	$(call stream_gds,$(FLOW_DIR))

# The GDS of STREAM_DIR/results/6_final.def alone, without remaking what it came from
.PHONY: stream-gds
stream-gds:
	$(call stream_gds,$(STREAM_DIR))

# POST-ROUTE REPAIR
# The repair reads sign-off's own extraction of the routed database, because the flow's
# estimates are lighter than the parasitics that sign-off times. The result goes to its own folder.
# Like the stages, it reruns when the content of its inputs changes, not on their dates. Clock nets
# that the router took round the SRAM pin fields get a second driver first, in a session of their own.
# After the setup repair, which sizes registers on the leaves, the pads ahead of the earliest word
# clock leaves are sized to raise them (flow/clock_trim.tcl), before the hold repair.
REPAIR_DIR := $(FLOW_DIR)/repair

repair: $(REPAIR_DIR)/results/6_final.gds

$(STAMP_DIR)/repair.sha: $(FLOW_DIR)/results/6_final.odb $(FLOW_DIR)/results/6_final.gds flow/clock_split.tcl \
  flow/clock_balance.tcl flow/route_repair.tcl flow/clock_trim.tcl \
  flow/hold_repair.tcl $(STAGE_SETUP) constraints/jig_shift.sdc signoff/jig.toml FORCE
	$(stamp)

$(REPAIR_DIR)/results/6_final.odb: $(STAMP_DIR)/repair.sha
	rm -rf $(REPAIR_DIR)
	mkdir -p $(REPAIR_DIR)/results
	cp $(FLOW_DIR)/results/1_synth.v $(FLOW_DIR)/results/6_final.odb $(FLOW_DIR)/results/6_final.def $(REPAIR_DIR)/results/
	$(SIGNOFF) run signoff/jig.toml -j $(THREADS) -D flow=$(FLOW_DIR) --only parasitics --out build/signoff/pre_split
	REPAIR_SPEF_DIR=build/signoff/pre_split/parasitics FLOW_DIR=$(REPAIR_DIR) \
	  $(OPENROAD) -no_init -log $(REPAIR_DIR)/clock_split.log -exit flow/clock_split.tcl
	$(SIGNOFF) run signoff/jig.toml -j $(THREADS) -D flow=$(REPAIR_DIR) --only parasitics --out build/signoff/pre_balance
	REPAIR_SPEF_DIR=build/signoff/pre_balance/parasitics FLOW_DIR=$(REPAIR_DIR) \
	  $(OPENROAD) -no_init -log $(REPAIR_DIR)/clock_balance.log -exit flow/clock_balance.tcl
	$(SIGNOFF) run signoff/jig.toml -j $(THREADS) -D flow=$(REPAIR_DIR) --only parasitics --out build/signoff/pre_repair
	REPAIR_SPEF_DIR=build/signoff/pre_repair/parasitics FLOW_DIR=$(REPAIR_DIR) \
	  $(OPENROAD) -no_init -log $(REPAIR_DIR)/route_repair.log -exit flow/route_repair.tcl
	$(SIGNOFF) run signoff/jig.toml -j $(THREADS) -D flow=$(REPAIR_DIR) --only parasitics --out build/signoff/pre_trim
	REPAIR_SPEF_DIR=build/signoff/pre_trim/parasitics FLOW_DIR=$(REPAIR_DIR) \
	  $(OPENROAD) -no_init -log $(REPAIR_DIR)/clock_trim.log -exit flow/clock_trim.tcl
	$(SIGNOFF) run signoff/jig.toml -j $(THREADS) -D flow=$(REPAIR_DIR) --only parasitics --out build/signoff/pre_hold
	REPAIR_SPEF_DIR=build/signoff/pre_hold/parasitics REPAIR_MODE=func FLOW_DIR=$(REPAIR_DIR) \
	  $(OPENROAD) -no_init -log $(REPAIR_DIR)/hold_repair_func.log -exit flow/hold_repair.tcl
	$(SIGNOFF) run signoff/jig.toml -j $(THREADS) -D flow=$(REPAIR_DIR) --only parasitics --out build/signoff/pre_hold_shift
	REPAIR_SPEF_DIR=build/signoff/pre_hold_shift/parasitics REPAIR_MODE=shift FLOW_DIR=$(REPAIR_DIR) \
	  $(OPENROAD) -no_init -log $(REPAIR_DIR)/hold_repair.log -exit flow/hold_repair.tcl

$(REPAIR_DIR)/results/6_final.gds: $(REPAIR_DIR)/results/6_final.odb
	$(call stream_gds,$(REPAIR_DIR))

# SETUP FINISH
# The last setup misses are sized away on the repaired database with sign-off's own extraction,
# with no buffer added and no cell moved but those resized. The result is the base database that
# the ECOs start from and that is signed off.
BASE_DIR := $(FLOW_DIR)/base

.PHONY: base
base: $(BASE_DIR)/results/6_final.gds

$(STAMP_DIR)/base.sha: $(REPAIR_DIR)/results/6_final.odb $(REPAIR_DIR)/results/6_final.gds flow/setup_finish.tcl \
  $(STAGE_SETUP) signoff/jig.toml FORCE
	$(stamp)

$(BASE_DIR)/results/6_final.odb: $(STAMP_DIR)/base.sha
	rm -rf $(BASE_DIR)
	mkdir -p $(BASE_DIR)/results
	cp $(REPAIR_DIR)/results/1_synth.v $(REPAIR_DIR)/results/6_final.odb $(REPAIR_DIR)/results/6_final.def $(BASE_DIR)/results/
	$(SIGNOFF) run signoff/jig.toml -j $(THREADS) -D flow=$(REPAIR_DIR) --only parasitics --out build/signoff/pre_finish
	REPAIR_SPEF_DIR=build/signoff/pre_finish/parasitics FLOW_DIR=$(BASE_DIR) \
	  $(OPENROAD) -no_init -log $(BASE_DIR)/setup_finish.log -exit flow/setup_finish.tcl

$(BASE_DIR)/results/6_final.gds: $(BASE_DIR)/results/6_final.odb
	$(call stream_gds,$(BASE_DIR))

# Insertion delay and skew of each sub-tree at ss, on CLOCK_REPORT_SPEF or the placement estimate
CLOCK_REPORT_DB   ?= $(FLOW_DIR)/4_cts.odb
CLOCK_REPORT_SPEF ?=
CLOCK_REPORT_LOG  ?= $(FLOW_DIR)/clock_tree.log

.PHONY: clock-report
clock-report:
	CLOCK_REPORT_DB=$(CLOCK_REPORT_DB) CLOCK_REPORT_SPEF=$(CLOCK_REPORT_SPEF) STA_CORNER=slow \
	  $(OPENROAD) -no_init -log $(CLOCK_REPORT_LOG) -exit flow/clock_report.tcl

# Clock network power by role (tree levels, leaves, gates, pads), from sign-off's power of each
# instance in CLOCK_POWER_RUN, with the clock cells listed from CLOCK_POWER_DB
CLOCK_POWER_DB  ?= $(BASE_DIR)/results/6_final.odb
CLOCK_POWER_RUN ?= build/signoff/jig
CLOCK_POWER_OUT ?= build/checks/clock_power

.PHONY: clock-power
clock-power:
	mkdir -p $(CLOCK_POWER_OUT)
	CLOCK_CELLS_DB=$(CLOCK_POWER_DB) CLOCK_CELLS_OUT=$(CLOCK_POWER_OUT)/clock_cells.tsv STA_CORNER=slow \
	  $(OPENROAD) -no_init -log $(CLOCK_POWER_OUT)/clock_cells.log -exit flow/clock_cells.tcl
	$(PYTHON) scripts/clock_power.py --instances $(CLOCK_POWER_RUN)/power/instances.tsv \
	  --report $(CLOCK_POWER_RUN)/report.json --cells $(CLOCK_POWER_OUT)/clock_cells.tsv > $(CLOCK_POWER_OUT)/clock_power.txt; \
	  status=$$?; cat $(CLOCK_POWER_OUT)/clock_power.txt; exit $$status

# LAYOUT PICTURES
# Cells by unit and the clock tree by level, drawn from the base database unless IMAGE_DB names
# another. The renderers draw text with Qt, which needs klayout's GUI mode on the offscreen platform.
IMAGE_DB ?= $(BASE_DIR)/results/6_final.odb

units-image: $(FLOW_DIR)/units.png
clock-image: $(FLOW_DIR)/clock_tree.png
spares-image: $(FLOW_DIR)/spares.png

$(FLOW_DIR)/units.txt: $(IMAGE_DB) flow/image_data.py
	$(OPENROAD) -python flow/image_data.py units $< $@
$(FLOW_DIR)/clock_tree.txt: $(IMAGE_DB) flow/image_data.py
	$(OPENROAD) -python flow/image_data.py clock $< $@

$(FLOW_DIR)/spares.txt: $(IMAGE_DB) flow/image_data.py
	$(OPENROAD) -python flow/image_data.py spares $< $@

$(FLOW_DIR)/spares.png: $(FLOW_DIR)/spares.txt flow/unit_image.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -nc -rx -r flow/unit_image.py -rd data=$< -rd image=$@ -rd legend=spares

$(FLOW_DIR)/units.png: $(FLOW_DIR)/units.txt flow/unit_image.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -nc -rx -r flow/unit_image.py -rd data=$< -rd image=$@
$(FLOW_DIR)/clock_tree.png: $(FLOW_DIR)/clock_tree.txt flow/clock_image.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -nc -rx -r flow/clock_image.py -rd data=$< -rd image=$@

route-image: $(FLOW_DIR)/route.png

$(FLOW_DIR)/route.png: $(FLOW_DIR)/results/6_final.gds flow/route_image.py
	$(KLAYOUT) -zz -r flow/route_image.py -rd gds=$< -rd image=$@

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

floorplan-check: $(FLOW_DIR)/3_place.odb
	CHECK_ODB=$(FLOW_DIR)/3_place.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The same check on a database with one SRAM turned over, or with one idle spare flop's scan
# enable untied, must fail.
floorplan-check-fault: $(FLOW_DIR)/3_place.odb
	@for fault in orientation spare; do \
	  if CHECK_ODB=$(FLOW_DIR)/3_place.odb CHECK_FAULT=$$fault \
	      $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/floorplan_check_$$fault.log 2>&1; then \
	    echo "check passed the $$fault fault"; exit 1; \
	  fi; \
	  grep -E "^(FAULT|FAIL)" $(FLOW_DIR)/floorplan_check_$$fault.log; \
	  echo "check failed on the $$fault fault, as it must"; \
	done

FORCE:
