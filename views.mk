# HAND-OFF VIEWS
# From the final database: GDS, LEF abstract, netlists, and SPEF and Liberty for each corner, one openroad
# session a corner, plus the SDC of both modes. The Liberty models are written from the functional SDC
# with the port driver cells left out, since write_timing_model would count them into every arc.
VIEWS_DIR     ?= build/views/handoff
VIEWS_FINAL   ?= $(or $(FLOW_DIR),build/flow)/results/6_final
VIEWS_THREADS ?= 2
OPENROAD      ?= openroad
VIEWS_RCX     ?= $(PDK_ROOT)/sky130A/libs.tech/openlane
VIEWS_FILES    = jig_top.gds jig_top.lef jig_top.v jig_top.pg.v jig_top_slow.lib jig_top_fast.lib \
  jig_top_slow.spef jig_top_fast.spef jig_func.sdc jig_shift.sdc jig_common.sdc

.PHONY: views views-inputs

define VIEWS_TCL
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_DIR)
set_thread_count $::env(VIEWS_THREADS)

# LIBRARIES
set liberty [dict get {slow sky130_fd_sc_hd__ss_100C_1v60 fast sky130_fd_sc_hd__ff_n40C_1v95} $corner]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$liberty.lib
foreach master {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
  read_liberty build/views/lib/$master.lib
}
read_db $::env(VIEWS_DB)

# CORNER-FREE VIEWS
if { $corner eq "slow" } {
  write_verilog $out/jig_top.v
  write_verilog -include_pwr_gnd $out/jig_top.pg.v
  write_abstract_lef -bloat_occupied_layers $out/jig_top.lef
}

# PARASITICS
# The kit's calibre-based rules: max for the slow corner, min for the fast one
set rules $::env(VIEWS_RCX)/rules.openrcx.sky130A.[dict get {slow max fast min} $corner].calibre
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $out/jig_top_$corner.spef

# TIMING MODEL
# Functional SDC without the port driver cells
set ::clock_tree_built 1
rename set_driving_cell views_set_driving_cell
proc set_driving_cell { args } {}
read_sdc constraints/jig_func.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
read_spef $out/jig_top_$corner.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name jig_top_$corner $out/jig_top_$corner.lib
puts "VIEWS $corner done"
endef

views-inputs:
	@test -f $(VIEWS_FINAL).odb || { echo "VIEWS FAIL: no final database $(VIEWS_FINAL).odb"; exit 1; }
	@test -f $(VIEWS_FINAL).gds || { echo "VIEWS FAIL: no final GDS $(VIEWS_FINAL).gds"; exit 1; }
	@test -f $(VIEWS_RCX)/rules.openrcx.sky130A.max.calibre || { echo "VIEWS FAIL: no RC rules in $(VIEWS_RCX)"; exit 1; }

# Expanded only once the inputs exist, so that a failed run leaves no folder
views: views-inputs
	@rm -f $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES))
	@: $(shell mkdir -p $(VIEWS_DIR))$(file >$(VIEWS_DIR)/views.tcl,$(value VIEWS_TCL))
	cp $(VIEWS_FINAL).gds $(VIEWS_DIR)/jig_top.gds
	cp constraints/jig_func.sdc constraints/jig_shift.sdc constraints/jig_common.sdc $(VIEWS_DIR)/
	@export VIEWS_DB=$(VIEWS_FINAL).odb VIEWS_DIR=$(VIEWS_DIR) VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_RCX=$(VIEWS_RCX); \
	VIEWS_CORNER=slow $(OPENROAD) -no_init -log $(VIEWS_DIR)/views_slow.log -exit $(VIEWS_DIR)/views.tcl >/dev/null 2>&1 & slow=$$!; \
	VIEWS_CORNER=fast $(OPENROAD) -no_init -log $(VIEWS_DIR)/views_fast.log -exit $(VIEWS_DIR)/views.tcl >/dev/null 2>&1 & fast=$$!; \
	wait $$slow; slow_rc=$$?; wait $$fast; fast_rc=$$?; \
	grep -h "^VIEWS\|^worst slack" $(VIEWS_DIR)/views_slow.log $(VIEWS_DIR)/views_fast.log; \
	if [ $$slow_rc -ne 0 ] || [ $$fast_rc -ne 0 ]; then \
	  echo "VIEWS FAIL: openroad exited with $$slow_rc (slow) and $$fast_rc (fast), see $(VIEWS_DIR)/views_*.log"; exit 1; \
	fi
	@missing=0; for file in $(VIEWS_FILES); do \
	  if [ -s $(VIEWS_DIR)/$$file ]; then ls -l $(VIEWS_DIR)/$$file | awk '{ printf "VIEWS %-20s %12d bytes\n", $$NF, $$5 }'; \
	  else echo "VIEWS FAIL: $(VIEWS_DIR)/$$file missing or empty"; missing=1; fi; \
	done; exit $$missing
	@echo "VIEWS RESULT PASS ($(VIEWS_DIR))"
