# HAND-OFF VIEWS
VIEWS_DIR     ?= build/views/handoff
VIEWS_FINAL   ?= $(or $(FLOW_DIR),build/flow)/results/6_final
VIEWS_THREADS ?= 4
OPENROAD      ?= openroad
VIEWS_RCX     ?= $(PDK_ROOT)/sky130A/libs.tech/openlane
VIEWS_CORNERS  = slow fast typical
VIEWS_MODES    = func shift
VIEWS_FILES    = jig_top.gds jig_top.lef jig_top.v jig_top.pg.v \
  $(foreach corner,$(VIEWS_CORNERS),jig_top_$(corner).lib jig_top_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),jig_$(mode).sdc)

# The kit's calibre rules for each corner. Typical takes the max rules where the kit has no nominal ones.
VIEWS_RULES_slow    = max
VIEWS_RULES_fast    = min
VIEWS_RULES_typical = $(if $(wildcard $(VIEWS_RCX)/rules.openrcx.sky130A.nom.calibre),nom,max)

VIEWS_SDC       = $(addprefix views-sdc-,$(VIEWS_MODES))
VIEWS_EXTRACTS  = $(addprefix views-extract-,$(VIEWS_CORNERS))
VIEWS_MODELS    = $(addprefix views-model-,$(VIEWS_CORNERS))
VIEWS_READBACKS = $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),views-readback-$(corner)-$(mode)))

.PHONY: views views-inputs views-write views-readback $(VIEWS_SDC) $(VIEWS_EXTRACTS) $(VIEWS_MODELS) $(VIEWS_READBACKS)

define VIEWS_EXTRACT_TCL
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_DIR)
set_thread_count 1
read_db $::env(VIEWS_DB)

# CORNER-FREE VIEWS
if { $corner eq "slow" } {
  write_verilog $out/jig_top.v
  write_verilog -include_pwr_gnd $out/jig_top.pg.v
  write_abstract_lef -bloat_occupied_layers $out/jig_top.lef
}

# PARASITICS
puts "VIEWS $corner parasitics from $::env(VIEWS_RULES)"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX)/$::env(VIEWS_RULES)
write_spef $out/jig_top_$corner.spef
endef

define VIEWS_MODEL_TCL
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_DIR)
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
set_thread_count 1

# LIBRARIES
set platform_lef $::env(FLOW_HOME)/platforms/sky130hd/lef
read_lef $platform_lef/sky130_fd_sc_hd.tlef
read_lef $platform_lef/sky130_fd_sc_hd_merged.lef
foreach master $sram_masters {
  read_lef build/views/lef/$master.lef
}
set liberty [dict get {
  slow sky130_fd_sc_hd__ss_100C_1v60
  fast sky130_fd_sc_hd__ff_n40C_1v95
  typical sky130_fd_sc_hd__tt_025C_1v80
} $corner]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$liberty.lib
foreach master $sram_masters {
  read_liberty build/views/lib/$master.lib
}

# NETLIST AND PARASITICS
# The written netlist stands in for the database. On the database read_spef cannot place the tree
# nets whose flat names hold a slash (clknet_0_u_channel0/clk_channel), and their latency is lost.
read_verilog $out/jig_top.v
link_design jig_top
read_spef $out/jig_top_$corner.spef

# TIMING MODEL
# Resolved functional SDC without the port driver cells, since write_timing_model would count them
# into every arc
rename set_driving_cell views_set_driving_cell
proc set_driving_cell { args } {}
read_sdc $out/jig_func.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set model $out/jig_top_$corner.lib
write_timing_model -library_name jig_top_$corner $model

# ESTIMATE NOTE
set stream [open $model]
set text [read $stream]
close $stream
set stream [open $model w]
puts $stream "/*"
puts $stream " * Estimate: SRAM timing in this model rests on the SRAMs' typical-only model (TT, 1.8 V, 25 C),"
puts $stream " * derated by 10% (0.90 early, 1.10 late)."
puts $stream " * Standard cells $liberty, parasitics $::env(VIEWS_RULES)."
puts $stream " */"
puts -nonewline $stream $text
close $stream
puts "VIEWS jig_top_$corner.lib written"
endef

# One OpenROAD session: $(call views_session,log name,script,environment)
define views_session
	@start=$$(date +%s); \
	output=$$($(3) VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) -no_init -log $(VIEWS_DIR)/$(1).log -exit $(2) 2>&1); \
	status=$$?; \
	grep -h "^VIEWS\|^READBACK\|^worst slack\|^\[ERROR" $(VIEWS_DIR)/$(1).log; \
	echo "VIEWS $(1) took $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then \
	  echo "$$output" | tail -3; \
	  echo "VIEWS FAIL: $(1) exited with $$status, see $(VIEWS_DIR)/$(1).log"; exit 1; \
	fi
endef

views-inputs:
	@test -f $(VIEWS_FINAL).odb || { echo "VIEWS FAIL: no final database $(VIEWS_FINAL).odb"; exit 1; }
	@test -f $(VIEWS_FINAL).gds || { echo "VIEWS FAIL: no final GDS $(VIEWS_FINAL).gds"; exit 1; }
	@for rules in max min; do \
	  test -f $(VIEWS_RCX)/rules.openrcx.sky130A.$$rules.calibre \
	    || { echo "VIEWS FAIL: no $$rules RC rules in $(VIEWS_RCX)"; exit 1; }; \
	done

# Expanded only once the inputs exist, so that a failed run leaves no folder. Every session runs on
# one thread, and VIEWS_THREADS sessions run at once. A jig_common.sdc left by an earlier layout of
# the folder still sources the sign-off helper, so it is removed with the rest.
views: views-inputs
	@rm -f $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES) jig_common.sdc views.tcl) $(VIEWS_DIR)/*.log
	@: $(shell mkdir -p $(VIEWS_DIR))$(file >$(VIEWS_DIR)/extract.tcl,$(value VIEWS_EXTRACT_TCL))$(file >$(VIEWS_DIR)/model.tcl,$(value VIEWS_MODEL_TCL))
	cp $(VIEWS_FINAL).gds $(VIEWS_DIR)/jig_top.gds
	@$(MAKE) --no-print-directory -k -j$(VIEWS_THREADS) -Otarget views-write \
	  VIEWS_FINAL=$(VIEWS_FINAL) VIEWS_DIR=$(VIEWS_DIR) || { echo "VIEWS FAIL: views not written"; exit 1; }
	@$(MAKE) --no-print-directory -k -j$(VIEWS_THREADS) -Otarget views-readback \
	  VIEWS_FINAL=$(VIEWS_FINAL) VIEWS_DIR=$(VIEWS_DIR) || { echo "VIEWS FAIL: views do not read back"; exit 1; }
	@missing=0; for file in $(VIEWS_FILES); do \
	  if [ -s $(VIEWS_DIR)/$$file ]; then ls -l $(VIEWS_DIR)/$$file | awk '{ printf "VIEWS %-20s %12d bytes\n", $$NF, $$5 }'; \
	  else echo "VIEWS FAIL: $(VIEWS_DIR)/$$file missing or empty"; missing=1; fi; \
	done; exit $$missing
	@$(MAKE) --no-print-directory views-ports VIEWS_DIR=$(VIEWS_DIR) || { echo "VIEWS FAIL: port timing of the models"; exit 1; }
	@echo "VIEWS RESULT PASS ($(VIEWS_DIR))"

# WRITING
# The models need the netlist of the slow session, the corner's SPEF and the resolved SDC.
views-write: $(VIEWS_SDC) $(VIEWS_EXTRACTS) $(VIEWS_MODELS)

$(VIEWS_SDC): views-sdc-%:
	$(call views_session,sdc_$*,flow/views_sdc.tcl,VIEWS_MODE=$* VIEWS_DB=$(VIEWS_FINAL).odb)

$(VIEWS_EXTRACTS): views-extract-%:
	$(call views_session,extract_$*,$(VIEWS_DIR)/extract.tcl,VIEWS_CORNER=$* VIEWS_DB=$(VIEWS_FINAL).odb VIEWS_RCX=$(VIEWS_RCX) VIEWS_RULES=rules.openrcx.sky130A.$(VIEWS_RULES_$*).calibre)

$(VIEWS_MODELS): views-model-%: views-extract-% views-extract-slow views-sdc-func
	$(call views_session,model_$*,$(VIEWS_DIR)/model.tcl,VIEWS_CORNER=$* VIEWS_RULES=rules.openrcx.sky130A.$(VIEWS_RULES_$*).calibre)

# READBACK
# Runs on its own as well, on whatever VIEWS_DIR holds.
views-readback: $(VIEWS_READBACKS)

$(VIEWS_READBACKS): views-readback-%:
	$(call views_session,readback_$(subst -,_,$*),flow/views_readback.tcl,VIEWS_CORNER=$(firstword $(subst -, ,$*)) VIEWS_MODE=$(lastword $(subst -, ,$*)))

# PORT TIMING
# The arcs of the slow and fast models by port group, beside the release 1.0 figures when they are there
VIEWS_PORTS_REFERENCE ?= $(wildcard runs/reports/views_ports_release_1_0.txt)
VIEWS_PORTS_BAD       ?= build/views/ports_bad

.PHONY: views-ports views-ports-bad

views-ports:
	@$(PYTHON) flow/views_ports.py $(VIEWS_DIR) $(if $(VIEWS_PORTS_REFERENCE),--reference $(VIEWS_PORTS_REFERENCE)) \
	  >$(VIEWS_DIR)/ports.log; status=$$?; cat $(VIEWS_DIR)/ports.log; exit $$status

# A slow model stripped of its dl_ arcs and a fast model cut short must both be reported, and the
# report must fail.
views-ports-bad:
	@rm -rf $(VIEWS_PORTS_BAD); mkdir -p $(VIEWS_PORTS_BAD)
	@cp $(VIEWS_DIR)/jig_func.sdc $(VIEWS_PORTS_BAD)/
	@awk '/^    (pin|bus)\(/ { delay_line = /"dl_/ } delay_line && /^      timing\(\) \{/ { skip = 1 } \
	  !skip { print } skip && /^      \}$$/ { skip = 0 }' $(VIEWS_DIR)/jig_top_slow.lib >$(VIEWS_PORTS_BAD)/jig_top_slow.lib
	@head -c 20000 $(VIEWS_DIR)/jig_top_fast.lib >$(VIEWS_PORTS_BAD)/jig_top_fast.lib
	@$(PYTHON) flow/views_ports.py $(VIEWS_PORTS_BAD) >$(VIEWS_PORTS_BAD)/ports.log; status=$$?; \
	cat $(VIEWS_PORTS_BAD)/ports.log; \
	if [ $$status -eq 0 ]; then echo "VIEWS FAIL: the damaged models pass"; exit 1; fi; \
	for expected in "slow delay_line: 66 of 66 ports without clock_to_output" "fast: jig_top_fast.lib cannot be read"; do \
	  grep -q "$$expected" $(VIEWS_PORTS_BAD)/ports.log || { echo "VIEWS FAIL: no '$$expected' in the report"; exit 1; }; \
	done; \
	echo "VIEWS ports-bad: both damaged models rejected"
