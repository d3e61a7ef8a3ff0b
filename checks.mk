# FOUR-STATE RUN AND SCAN SHIFT
# The -bad targets run the same checks on a deliberately broken input and must exit non-zero.
PYTHON         ?= python3
XSIM_FAULT     ?= divider-clear
SCAN_CUT_CHAIN ?= 3

.PHONY: xsim xsim-bad scan-sim scan-sim-bad

xsim:
	$(PYTHON) checks/xsim/run_xsim.py

xsim-bad:
	$(PYTHON) checks/xsim/run_xsim.py --fault $(XSIM_FAULT)

# Reads $(FLOW_DIR)/3_place.odb and scan_chains.txt as they stand; run make place first
scan-sim:
	$(PYTHON) checks/scan/run_scan.py --flow-dir $(or $(FLOW_DIR),build/flow)

scan-sim-bad:
	$(PYTHON) checks/scan/run_scan.py --flow-dir $(or $(FLOW_DIR),build/flow) --cut-chain $(SCAN_CUT_CHAIN)
