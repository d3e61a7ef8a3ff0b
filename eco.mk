# ECO SOURCE COPIES
# Each copy is the project with its ECO patches applied in order. Its build link points to a work
# folder of its own, so runs inside a copy keep their outputs apart from the main ones.
# The stamp lists every copied file and patch by hash, so an added or removed file rebuilds the copy too.
ECO_COPIED     := rtl model tb tests constraints flow signoff scripts checks doc design.json Makefile $(wildcard *.mk)
ECO_SOURCES    := $(shell find $(ECO_COPIED) -type f ! -path '*/__pycache__/*' ! -name '*.pyc' | sort)
ECO_A_PATCHES  := eco/eco_a_rtl.patch $(wildcard eco/eco_a_bench.patch)
ECO_AB_PATCHES := $(ECO_A_PATCHES) eco/eco_b_rtl.patch $(wildcard eco/eco_b_bench.patch)

.PHONY: eco-src-a eco-src-ab

# A patch that needs fuzz, or that was applied already, fails the copy.
define eco_source
	rm -rf $@ $(1)/src
	mkdir -p $(1)/src $(1)/work
	rsync -a --exclude=build/ --exclude=.git/ --exclude=__pycache__/ --exclude='*.pyc' $(ECO_COPIED) $(1)/src/
	@set -e; for patch in $(abspath $(2)); do \
	  echo "patch $$patch"; \
	  patch -p1 --no-backup-if-mismatch --forward --fuzz=0 -d $(1)/src -i $$patch; \
	done
	ln -s ../work $(1)/src/build
	cd $(1)/src && $(PYTHON) model/gen_cases.py --ntones 1
	touch $@
endef

eco-src-a: build/eco_a/stamps/src.done

build/eco_a/stamps/src.sha: $(ECO_SOURCES) $(ECO_A_PATCHES) FORCE
	$(stamp)

build/eco_a/stamps/src.done: build/eco_a/stamps/src.sha
	$(call eco_source,build/eco_a,$(ECO_A_PATCHES))

eco-src-ab: build/eco_ab/stamps/src.done

build/eco_ab/stamps/src.sha: $(ECO_SOURCES) $(ECO_AB_PATCHES) FORCE
	$(stamp)

build/eco_ab/stamps/src.done: build/eco_ab/stamps/src.sha
	$(call eco_source,build/eco_ab,$(ECO_AB_PATCHES))

# ECO DATABASES
# Each change is synthesized in its copy by the same flow, compared with the database it patches by
# scripts/eco_netlist.py, and applied to that database by flow/eco_apply.tcl with sign-off's
# parasitics of it. flow/eco_repair.tcl then sizes and buffers the changed nets on extracted
# parasitics of the routed result. A runs on the repaired base, B on the result of A.
ECO_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
  $(foreach macro,sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8,build/views/lib/$(macro).lib)

.PHONY: eco-a eco-ab

# $(1) change, $(2) its database folder, $(3) the folder of the database it patches, $(4) that one's chains
define eco_database
$(2)/results/1_synth.v: build/$(1)/stamps/src.done
	$$(MAKE) -C build/$(1)/src synth FLOW_DIR=build/flow NTONES=$$(NTONES)

build/$(1)/hand.v: $(3)/results/6_final.odb eco/$(subst eco_ab,eco_b,$(1)).tcl flow/eco_hand.tcl
	ECO_START=$(3)/results/6_final.odb ECO_SETUP=eco/$(subst eco_ab,eco_b,$(1)).tcl ECO_HAND_NETLIST=$$@ \
	  $$(OPENROAD) -no_init -log build/$(1)/hand.log -exit flow/eco_hand.tcl

build/$(1)/patch.tcl: $(2)/results/1_synth.v build/$(1)/hand.v scripts/eco_netlist.py
	$$(PYTHON) scripts/eco_netlist.py --base build/$(1)/hand.v --new $(2)/results/1_synth.v \
	  $$(foreach lib,$$(ECO_LIBERTY),--liberty $$(lib)) --prefix $(1) --tcl $$@ --report build/$(1)/patch.txt \
	  $$(foreach glob,$$(shell echo 'source eco/$(subst eco_ab,eco_b,$(1)).tcl; puts [join $$$$patch_sinks]' | tclsh),--sinks '$$(glob)')

build/$(1)/parasitics.done: $(3)/results/6_final.odb
	$$(SIGNOFF) run signoff/jig.toml -j $$(THREADS) -D flow=$(3) --only parasitics --out build/$(1)/start_signoff
	touch $$@

$(2)/results/5_2_route.odb: build/$(1)/patch.tcl build/$(1)/parasitics.done flow/eco_apply.tcl eco/$(subst eco_ab,eco_b,$(1)).tcl $$(STAGE_SETUP)
	mkdir -p $(2)/results
	ECO_START=$(3)/results/6_final.odb ECO_PATCH=build/$(1)/patch.tcl ECO_SETUP=eco/$(subst eco_ab,eco_b,$(1)).tcl \
	  ECO_SPEF_DIR=build/$(1)/start_signoff/parasitics ECO_CHAINS=$(4) FLOW_DIR=$(2) THREADS=$$(THREADS) \
	  $$(OPENROAD) -no_init -log $(2)/eco_apply.log -exit flow/eco_apply.tcl

$(2)/results/6_final.odb: $(2)/results/5_2_route.odb flow/eco_repair.tcl flow/eco_extract.tcl $$(STAGE_SETUP)
	ECO_SETUP=eco/$(subst eco_ab,eco_b,$(1)).tcl FLOW_DIR=$(2) THREADS=$$(THREADS) OPENROAD=$$(OPENROAD) \
	  $$(OPENROAD) -no_init -log $(2)/eco_repair.log -exit flow/eco_repair.tcl

$(2)/results/6_final.gds: $(2)/results/6_final.odb
	$$(call stream_gds,$(2))
endef

$(eval $(call eco_database,eco_a,build/eco_a/work/flow,$(BASE_DIR),$(FLOW_DIR)/scan_chains.txt))
$(eval $(call eco_database,eco_ab,build/eco_ab/work/flow,build/eco_a/work/flow,build/eco_a/work/flow/scan_chains.txt))

eco-a: build/eco_a/work/flow/results/6_final.gds
eco-ab: build/eco_ab/work/flow/results/6_final.gds
