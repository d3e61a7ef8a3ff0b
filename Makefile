NTONES  ?= 1
THREADS ?= 8
PYTHON  ?= python3
SIGNOFF ?= signoff

export TMPDIR ?= /tmp

include flow.mk
include checks.mk
include views.mk
include eco.mk

.PHONY: all ci model-test cases bench mutants early signoff clean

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

# CONSTRAINTS ON THE PLACED DATABASE
early: $(FLOW_DIR)/3_1_global_place.odb
	$(SIGNOFF) run signoff/jig.toml -j $(THREADS) --early $(FLOW_DIR)/3_1_global_place.odb --out build/signoff/early

# SIGN-OFF
# The whole run, from a clean checkout to the repaired GDS, then the project's own checks and the command.
signoff: eco
	$(MAKE) xsim scan-sim clock-check post-check views CLOCK_DB=$(ECO_DIR)/results/6_final.odb \
	  POST_DB=$(ECO_DIR)/results/6_final.odb VIEWS_FINAL=$(ECO_DIR)/results/6_final
	$(SIGNOFF) run signoff/jig.toml -j $(THREADS) -D flow=$(ECO_DIR) --out build/signoff/jig

# CONTINUOUS INTEGRATION
ci: model-test xsim bench mutants flow-ci early floorplan-check


clean:
	rm -rf build/flow build/signoff build/views
