NTONES  ?= 2
THREADS ?= 8
PYTHON  ?= python3
SIGNOFF ?= signoff

export TMPDIR ?= /tmp

.PHONY: all ci model-test cases bench mutants early floorplan-check signoff clean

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
	$(SIGNOFF) run signoff/jig.toml -j $(THREADS) --only mutants --out build/signoff/mutants

# CONTINUOUS INTEGRATION
ci: model-test bench mutants flow-ci early floorplan-check

include flow.mk

clean:
	rm -rf build/flow build/signoff build/views
