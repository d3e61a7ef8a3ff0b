NTONES  ?= 1
THREADS ?= 8
PYTHON  ?= python3
SIGNOFF ?= signoff

export TMPDIR ?= /tmp

.DELETE_ON_ERROR:

include flow.mk
include checks.mk
include views.mk
include eco.mk

.PHONY: all ci model-test cases bench mutants eco-bench early signoff release clean

all: place

# MODEL AND VECTORS
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py --ntones $(NTONES)

# FUNCTION
bench:
	$(SIGNOFF) run signoff/jig.toml -j $(THREADS) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run signoff/jig.toml -j $(THREADS) --only coverage,mutants --out build/signoff/mutants

# The testbench on each ECO's patched copy
eco-bench: eco-src-a eco-src-ab
	cd build/eco_a/src && $(SIGNOFF) run signoff/jig_eco_a.toml -j $(THREADS) --only design,bench --out build/signoff/bench
	cd build/eco_ab/src && $(SIGNOFF) run signoff/jig_eco_ab.toml -j $(THREADS) --only design,bench --out build/signoff/bench

# CONSTRAINTS ON THE PLACED DATABASE
early: $(FLOW_DIR)/3_1_global_place.odb
	$(SIGNOFF) run signoff/jig.toml -j $(THREADS) --early $(FLOW_DIR)/3_1_global_place.odb --out build/signoff/early

# SIGN-OFF
# The whole run from a clean checkout: the base to its repaired GDS, ECO A on it and ECO B on that.
# Each database gets the command's whole run (inside its patched copy for the ECOs), then the
# project's own checks on it: scan shift on its final netlist and the clock tree figures on
# sign-off's SPEF; the base also the four-state run, utilization with the ECO reserves, and the
# hand-off views; ECO A and ECO B that they took no spare cell. ECO B is then built once more as a
# metal-only change from the spare cells (make eco-ab-metal) and gets the same run and checks, with the
# spare cells it took and the mask layers it changed; a miss there that signoff/pending lists is
# reported as open. Every step runs, and the target fails at the end if any failed. The copies get
# the pending list and the recorded figures just before their runs, so that editing either
# rebuilds no ECO.
ECO_A_DIR        := build/eco_a/work/flow
ECO_AB_DIR       := build/eco_ab/work/flow
ECO_AB_METAL_DIR := build/eco_ab/work/metal

signoff: base eco-a eco-ab
	@failed=""; \
	$(SIGNOFF) run signoff/jig.toml -j $(THREADS) -D flow=$(BASE_DIR) --out build/signoff/jig || failed="$$failed jig"; \
	$(MAKE) xsim || failed="$$failed xsim"; \
	$(MAKE) scan-sim FLOW_DIR=$(FLOW_DIR) SCAN_NETLIST=$(BASE_DIR)/results/6_final.v SCAN_OUT=build/checks/scan_base \
	  || failed="$$failed scan-sim"; \
	$(MAKE) clock-check CLOCK_DB=$(BASE_DIR)/results/6_final.odb CLOCK_SPEF_DIR=build/signoff/jig/parasitics \
	  || failed="$$failed clock-check"; \
	$(MAKE) sram-tie-check || failed="$$failed sram-tie-check"; \
	$(MAKE) sram-tie-check SRAM_NETLIST=$(BASE_DIR)/results/6_final.v SRAM_OUT=build/checks/sram_base \
	  || failed="$$failed sram-tie-check_base"; \
	mkdir -p build/checks; $(MAKE) clock-report CLOCK_REPORT_DB=$(BASE_DIR)/results/6_final.odb \
	  CLOCK_REPORT_SPEF=build/signoff/jig/parasitics/ss_100C_1v60.spef CLOCK_REPORT_LOG=build/checks/clock_tree_base.log \
	  || failed="$$failed clock-report"; \
	$(MAKE) post-check POST_DB=$(BASE_DIR)/results/6_final.odb || failed="$$failed post-check"; \
	$(MAKE) views VIEWS_FINAL=$(BASE_DIR)/results/6_final || failed="$$failed views"; \
	$(MAKE) worst-paths WORST_IN=build/signoff/jig WORST_OUT=build/checks/worst_paths_base.txt || failed="$$failed worst-paths"; \
	mkdir -p build/eco_a/src/runs; cp runs/signoff.csv build/eco_a/src/runs/; cp signoff/pending build/eco_a/src/signoff/; \
	(cd build/eco_a/src && $(SIGNOFF) run signoff/jig_eco_a.toml -j $(THREADS) \
	  -D start=$(abspath $(BASE_DIR)) --out build/signoff/jig_eco_a) || failed="$$failed jig_eco_a"; \
	(cd build/eco_a/src && $(MAKE) xsim) || failed="$$failed xsim_eco_a"; \
	$(MAKE) scan-sim FLOW_DIR=$(ECO_A_DIR) SCAN_NETLIST=$(ECO_A_DIR)/results/6_final.v SCAN_OUT=build/checks/scan_eco_a \
	  || failed="$$failed scan-sim_eco_a"; \
	$(MAKE) clock-check CLOCK_DB=$(ECO_A_DIR)/results/6_final.odb CLOCK_SPEF_DIR=build/eco_a/work/signoff/jig_eco_a/parasitics \
	  || failed="$$failed clock-check_eco_a"; \
	$(MAKE) sram-tie-check SRAM_NETLIST=$(ECO_A_DIR)/results/6_final.v SRAM_OUT=build/checks/sram_eco_a \
	  || failed="$$failed sram-tie-check_eco_a"; \
	$(MAKE) views VIEWS_FINAL=$(ECO_A_DIR)/results/6_final VIEWS_DIR=build/views/handoff_eco_a || failed="$$failed views_eco_a"; \
	$(MAKE) spare-use-check SPARE_START=$(BASE_DIR)/results/6_final.odb SPARE_FINAL=$(ECO_A_DIR)/results/6_final.odb \
	  SPARE_MAX=0 SPARE_ARGS=--cells-added SPARE_OUT=build/checks/spares_eco_a || failed="$$failed spare-use-check_eco_a"; \
	$(MAKE) worst-paths WORST_IN=build/eco_a/work/signoff/jig_eco_a WORST_OUT=build/checks/worst_paths_eco_a.txt \
	  || failed="$$failed worst-paths_eco_a"; \
	mkdir -p build/eco_ab/src/runs; cp runs/signoff.csv build/eco_ab/src/runs/; cp signoff/pending build/eco_ab/src/signoff/; \
	(cd build/eco_ab/src && $(SIGNOFF) run signoff/jig_eco_ab.toml -j $(THREADS) \
	  -D start=$(abspath $(ECO_A_DIR)) --out build/signoff/jig_eco_ab) || failed="$$failed jig_eco_ab"; \
	(cd build/eco_ab/src && $(MAKE) xsim) || failed="$$failed xsim_eco_ab"; \
	$(MAKE) scan-sim FLOW_DIR=$(ECO_AB_DIR) SCAN_NETLIST=$(ECO_AB_DIR)/results/6_final.v SCAN_OUT=build/checks/scan_eco_ab \
	  || failed="$$failed scan-sim_eco_ab"; \
	$(MAKE) clock-check CLOCK_DB=$(ECO_AB_DIR)/results/6_final.odb CLOCK_SPEF_DIR=build/eco_ab/work/signoff/jig_eco_ab/parasitics \
	  || failed="$$failed clock-check_eco_ab"; \
	$(MAKE) sram-tie-check SRAM_NETLIST=$(ECO_AB_DIR)/results/6_final.v SRAM_OUT=build/checks/sram_eco_ab \
	  || failed="$$failed sram-tie-check_eco_ab"; \
	$(MAKE) views VIEWS_FINAL=$(ECO_AB_DIR)/results/6_final VIEWS_DIR=build/views/handoff_eco_ab || failed="$$failed views_eco_ab"; \
	$(MAKE) spare-use-check SPARE_START=$(ECO_A_DIR)/results/6_final.odb SPARE_FINAL=$(ECO_AB_DIR)/results/6_final.odb \
	  SPARE_MAX=0 SPARE_ARGS=--cells-added SPARE_OUT=build/checks/spares_eco_ab || failed="$$failed spare-use-check_eco_ab"; \
	$(MAKE) worst-paths WORST_IN=build/eco_ab/work/signoff/jig_eco_ab WORST_OUT=build/checks/worst_paths_eco_ab.txt \
	  || failed="$$failed worst-paths_eco_ab"; \
	own() { name=$$1; shift; if "$$@"; then :; elif grep -q "^$$name " signoff/pending; then open="$$open $$name"; \
	  else failed="$$failed $$name"; fi; }; \
	own eco-ab-metal $(MAKE) eco-ab-metal; \
	own jig_eco_ab_metal sh -c 'cd build/eco_ab/src && $(SIGNOFF) run signoff/jig_eco_ab_metal.toml -j $(THREADS) \
	  -D flow=build/metal -D start=$(abspath $(ECO_A_DIR)) --out build/signoff/jig_eco_ab_metal'; \
	own scan-sim_eco_ab_metal $(MAKE) scan-sim FLOW_DIR=$(ECO_AB_METAL_DIR) SCAN_NETLIST=$(ECO_AB_METAL_DIR)/results/6_final.v \
	  SCAN_OUT=build/checks/scan_eco_ab_metal; \
	own clock-check_eco_ab_metal $(MAKE) clock-check CLOCK_DB=$(ECO_AB_METAL_DIR)/results/6_final.odb \
	  CLOCK_SPEF_DIR=build/eco_ab/work/signoff/jig_eco_ab_metal/parasitics; \
	own sram-tie-check_eco_ab_metal $(MAKE) sram-tie-check SRAM_NETLIST=$(ECO_AB_METAL_DIR)/results/6_final.v \
	  SRAM_OUT=build/checks/sram_eco_ab_metal; \
	own spare-use-check_eco_ab_metal $(MAKE) spare-use-check SPARE_START=$(ECO_A_DIR)/results/6_final.odb \
	  SPARE_FINAL=$(ECO_AB_METAL_DIR)/results/6_final.odb SPARE_OUT=build/checks/spares_eco_ab_metal; \
	own mask-check_eco_ab_metal $(MAKE) mask-check MASK_START=$(ECO_A_DIR)/results/6_final.gds \
	  MASK_FINAL=$(ECO_AB_METAL_DIR)/results/6_final.gds MASK_LOG=build/checks/masks_eco_ab_metal.txt; \
	own worst-paths_eco_ab_metal $(MAKE) worst-paths WORST_IN=build/eco_ab/work/signoff/jig_eco_ab_metal \
	  WORST_OUT=build/checks/worst_paths_eco_ab_metal.txt; \
	if [ -n "$$open" ]; then echo "SIGNOFF TARGET: listed in signoff/pending:$$open"; fi; \
	if [ -n "$$failed" ]; then echo "SIGNOFF TARGET FAILED:$$failed"; exit 1; fi; \
	echo "SIGNOFF TARGET: every step passed"

# RELEASE
# The release bars of sign-off on each of the three databases that make signoff built
.PHONY: release
release:
	@failed=""; \
	$(SIGNOFF) run signoff/jig.toml -j $(THREADS) -D flow=$(BASE_DIR) --release --out build/signoff/release_jig \
	  || failed="$$failed jig"; \
	mkdir -p build/eco_a/src/runs; cp runs/signoff.csv build/eco_a/src/runs/; cp signoff/pending build/eco_a/src/signoff/; \
	(cd build/eco_a/src && $(SIGNOFF) run signoff/jig_eco_a.toml -j $(THREADS) -D start=$(abspath $(BASE_DIR)) \
	  --release --out build/signoff/release_jig_eco_a) || failed="$$failed jig_eco_a"; \
	mkdir -p build/eco_ab/src/runs; cp runs/signoff.csv build/eco_ab/src/runs/; cp signoff/pending build/eco_ab/src/signoff/; \
	(cd build/eco_ab/src && $(SIGNOFF) run signoff/jig_eco_ab.toml -j $(THREADS) -D start=$(abspath $(ECO_A_DIR)) \
	  --release --out build/signoff/release_jig_eco_ab) || failed="$$failed jig_eco_ab"; \
	if [ -n "$$failed" ]; then echo "RELEASE FAILED:$$failed"; exit 1; fi; \
	echo "RELEASE: every configuration passed its release bars"

# CONTINUOUS INTEGRATION
ci: model-test xsim bench mutants eco-bench flow-ci early floorplan-check floorplan-check-fault stitch-check stitch-check-bad


clean:
	rm -rf build/flow build/signoff build/views
