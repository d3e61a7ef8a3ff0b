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

# Reads scan_chains.txt of $(FLOW_DIR) and SCAN_NETLIST, by default a netlist written from 3_place.odb
SCAN_NETLIST ?=
SCAN_OUT     ?= build/checks/scan
SCAN_RUN = $(PYTHON) checks/scan/run_scan.py --flow-dir $(or $(FLOW_DIR),build/flow) --out $(SCAN_OUT) \
           $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST))

scan-sim:
	$(SCAN_RUN)

scan-sim-bad:
	$(SCAN_RUN) --cut-chain $(SCAN_CUT_CHAIN)

# CLOCK TREE FIGURES
# Skew, insertion delay, SRAM and cfg_clk offsets and clock network slew, one openroad session a mode and
# corner, on the latest database with a tree (results/6_final.odb, 5_*.odb, 4_cts.odb) or CLOCK_DB.
# The -bad run first swaps the clock buffer with the most sinks for a clkbuf_1, written to build/post/.
# The -spef-bad run reads a copy of the SPEF with one clock net renamed and another one's parasitics left out.
# CLOCK_SPEF_DIR names the directory with one SPEF a corner, by default sign-off's or the flow's newest.
CLOCK_DB       ?=
CLOCK_SPEF_DIR ?=
CLOCK_ARGS     ?=
# The SRAM clock pins are counted against NTONES: port 1 of a sine SRAM that no tone reads has no clock.
CLOCK_RUN = $(PYTHON) checks/clock/run_clock.py --flow-dir $(or $(FLOW_DIR),build/flow) $(if $(CLOCK_DB),--db $(CLOCK_DB)) \
            $(if $(CLOCK_SPEF_DIR),--spef-dir $(CLOCK_SPEF_DIR)) --ntones $(or $(NTONES),1) $(CLOCK_ARGS)

.PHONY: clock-check clock-check-bad clock-check-spef-bad clock-check-spare-bad post-check post-check-bad

clock-check:
	$(CLOCK_RUN)

clock-check-bad:
	$(CLOCK_RUN) --weaken

clock-check-spef-bad:
	$(CLOCK_RUN) --damage-spef

# One idle spare flop's scan enable freed: its clock pin then reaches no clock.
clock-check-spare-bad:
	$(CLOCK_RUN) --untie-spare

# SRAM PORT TIES
# On SRAM_NETLIST, by default the synthesized netlist, as openroad links it: clk1 and csb1 of every unused
# SRAM port are tied high and its addr1 low, and every used port's clock comes from clk. The -bad run checks
# a copy with one unused port's clock tied low (with all ports in use, one clk0 tied high), written to SRAM_OUT.
SRAM_NETLIST ?= $(or $(FLOW_DIR),build/flow)/results/1_2_yosys.v
SRAM_OUT     ?= build/checks/sram
SRAM_RUN = $(PYTHON) checks/sram/run_sram_ties.py $(SRAM_NETLIST) --ntones $(or $(NTONES),1) --out $(SRAM_OUT)

.PHONY: sram-tie-check sram-tie-check-bad

sram-tie-check:
	$(SRAM_RUN)

sram-tie-check-bad:
	$(SRAM_RUN) --break-copy

# UTILIZATION AND ECO RESERVES
# Core utilization, setup slack into the E5 sums and biquad outputs at ss, and the local density around
# them, on the same database as clock-check or POST_DB. The -bad run passes a density limit that no
# placement of this block meets.
POST_DB       ?=
POST_ARGS     ?=
POST_BAD_ARGS ?= --density-max 30

post-check:
	$(PYTHON) checks/post/run_post.py --flow-dir $(or $(FLOW_DIR),build/flow) $(if $(POST_DB),--db $(POST_DB)) $(POST_ARGS)

post-check-bad:
	$(PYTHON) checks/post/run_post.py --flow-dir $(or $(FLOW_DIR),build/flow) $(if $(POST_DB),--db $(POST_DB)) $(POST_ARGS) $(POST_BAD_ARGS)

# WORST PATHS
# Worst slacks and paths of one sign-off output folder (the one holding timing/), written to WORST_OUT.
# The -bad run copies its setup and hold reports to WORST_BAD_DIR, cuts the func ss setup report in half,
# and passes only if the script rejects that report.
WORST_IN      ?= build/signoff/jig
WORST_OUT     ?= build/checks/worst_paths.txt
WORST_BAD_DIR ?= build/checks/worst_paths_bad
WORST_CUT     := timing/func/ss_100C_1v60/setup.rpt

.PHONY: worst-paths worst-paths-bad

worst-paths:
	$(PYTHON) scripts/worst_paths.py $(WORST_IN) --out $(WORST_OUT)

worst-paths-bad:
	rm -rf $(WORST_BAD_DIR)
	mkdir -p $(WORST_BAD_DIR)
	cd $(WORST_IN) && cp --parents timing/*/*/setup.rpt timing/*/*/hold.rpt $(abspath $(WORST_BAD_DIR))/
	head -c $$(( $$(wc -c < $(WORST_BAD_DIR)/$(WORST_CUT)) / 2 )) $(WORST_BAD_DIR)/$(WORST_CUT) > $(WORST_BAD_DIR)/cut.rpt
	mv $(WORST_BAD_DIR)/cut.rpt $(WORST_BAD_DIR)/$(WORST_CUT)
	@status=0; $(PYTHON) scripts/worst_paths.py $(WORST_BAD_DIR) --out $(WORST_BAD_DIR)/worst_paths.txt \
	  2> $(WORST_BAD_DIR)/error.txt || status=$$?; cat $(WORST_BAD_DIR)/error.txt; \
	if [ $$status -eq 0 ]; then echo "WORST PATHS BAD: the cut report was accepted"; exit 1; fi; \
	if ! grep -qF '$(WORST_CUT)' $(WORST_BAD_DIR)/error.txt; then echo "WORST PATHS BAD: failed, but not on the cut report"; exit 1; fi; \
	echo "WORST PATHS BAD: the cut report was rejected (exit $$status)"

# SPARE FLOPS AND THE STITCHER
# The stitcher run again on the placed database leaves idle spare flops off the chains; the -bad
# run frees one idle spare's scan enable first and must fail.
.PHONY: stitch-check stitch-check-bad

stitch-check:
	$(OPENROAD) -no_init -exit flow/stitch_check.tcl

stitch-check-bad:
	@mkdir -p build/checks
	@if STITCH_FAULT=spare $(OPENROAD) -no_init -exit flow/stitch_check.tcl > build/checks/stitch_bad.log 2>&1; then \
	  echo "the stitcher chained a spare with a free scan enable"; exit 1; \
	fi
	@grep -E "FAULT|FLW-0310" build/checks/stitch_bad.log
	@echo "the stitcher refused a spare with a free scan enable, as it must"

# SPARE CELLS USED BY A CHANGE
# Cells of SPARE_FINAL against SPARE_START: a spare counts as used once any of its pins changed net.
# A metal-only change adds, removes and moves nothing. The -bad run adds one cell to the final list.
SPARE_START ?=
SPARE_FINAL ?=
SPARE_MAX   ?= 300
SPARE_ARGS  ?=
SPARE_OUT   ?= build/checks/spares
SPARE_RUN = $(PYTHON) checks/spares/run_spare_use.py --start $(SPARE_START) --final $(SPARE_FINAL) --max $(SPARE_MAX) \
            --out $(SPARE_OUT) $(SPARE_ARGS)

.PHONY: spare-use-check spare-use-check-bad

spare-use-check:
	$(SPARE_RUN)

spare-use-check-bad:
	@if $(SPARE_RUN) --fault added-cell; then echo "the count passed an added cell"; exit 1; fi
	@echo "the count failed on an added cell, as it must"

# MASK LAYERS CHANGED
# An XOR of each layer of MASK_START and MASK_FINAL. A metal-only change may touch the contacts and
# metal up to met3, where its nets are routed.
MASK_START  ?=
MASK_FINAL  ?=
MASK_EXPECT ?= mcon,met1,via,met2,via2,met3
MASK_LOG    ?= build/checks/masks.txt

.PHONY: mask-check

mask-check:
	@mkdir -p $(dir $(MASK_LOG))
	$(PYTHON_EXE) checks/spares/mask_diff.py $(MASK_START) $(MASK_FINAL) --expect $(MASK_EXPECT) > $(MASK_LOG); \
	  status=$$?; cat $(MASK_LOG); exit $$status
