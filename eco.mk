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
# Each change is synthesized in its copy by the same flow and compared with the database it patches
# by scripts/eco_netlist.py. A is applied to the base by flow/eco_apply.tcl with sign-off's
# parasitics of it, and flow/eco_repair.tcl then sizes and buffers the changed nets on extracted
# parasitics of the routed result. B is made on the result of A the same way, and once more from
# the base's spare cells alone as a metal-only change (doc/eco.rst, Metal-only changes).
ECO_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
  $(foreach macro,sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8,build/views/lib/$(macro).lib)

.PHONY: eco-a eco-ab

# $(1) change, $(2) the folder of its synthesis, $(3) the folder of the database it patches
define eco_patch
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
endef

# An ordinary change: new cells placed beside their nets, routed by the ECO router, then repaired.
# $(4) the chains of the database it patches
define eco_ordinary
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

# A metal-only change: the patch is folded onto free spare cells, and only the changed nets are
# routed, on met1 to met3, with every other wire, the fill and the placement held.
define eco_metal
$(2)/blocked_spares.txt: $(3)/results/6_final.odb flow/eco_spare_access.py
	mkdir -p $(2)
	$$(PYTHON) flow/eco_spare_access.py $$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(3)/results/6_final.def $$@

$(2)/eco_spares.odb: build/$(1)/patch.tcl build/$(1)/parasitics.done flow/eco_spare_apply.tcl flow/spare_rules.tcl \
  $(2)/blocked_spares.txt eco/$(subst eco_ab,eco_b,$(1)).tcl $$(STAGE_SETUP)
	mkdir -p $(2)/results
	ECO_START=$(3)/results/6_final.odb ECO_PATCH=build/$(1)/patch.tcl ECO_SETUP=eco/$(subst eco_ab,eco_b,$(1)).tcl \
	  ECO_SPEF_DIR=build/$(1)/start_signoff/parasitics ECO_CHAINS=$(4) ECO_BLOCKED=$(2)/blocked_spares.txt \
	  FLOW_DIR=$(2) THREADS=$$(THREADS) \
	  $$(OPENROAD) -no_init -log $(2)/eco_spare_apply.log -exit flow/eco_spare_apply.tcl

$(2)/results/6_final.odb: $(2)/eco_spares.odb flow/eco_metal_route.tcl $$(wildcard flow/eco_metal_compare.py)
	ECO_METAL_DB=$(2)/eco_spares.odb ECO_METAL_NETS=$(2)/eco_nets.txt ECO_METAL_OUT=$(2) THREADS=$$(THREADS) \
	  $$(OPENROAD) -no_init -log $(2)/eco_metal_route.log -exit flow/eco_metal_route.tcl

$(2)/results/6_final.gds: $(2)/results/6_final.odb $(2)/results/1_synth.v
	$$(call stream_gds,$(2))
endef

$(eval $(call eco_patch,eco_a,build/eco_a/work/flow,$(BASE_DIR)))
$(eval $(call eco_ordinary,eco_a,build/eco_a/work/flow,$(BASE_DIR),$(FLOW_DIR)/scan_chains.txt))
$(eval $(call eco_patch,eco_ab,build/eco_ab/work/flow,build/eco_a/work/flow))
$(eval $(call eco_ordinary,eco_ab,build/eco_ab/work/flow,build/eco_a/work/flow,build/eco_a/work/flow/scan_chains.txt))
$(eval $(call eco_metal,eco_ab,build/eco_ab/work/metal,build/eco_a/work/flow,build/eco_a/work/flow/scan_chains.txt))

build/eco_ab/work/metal/results/1_synth.v: build/eco_ab/work/flow/results/1_synth.v
	mkdir -p $(dir $@)
	cp $< $@

.PHONY: eco-ab-metal
eco-a: build/eco_a/work/flow/results/6_final.gds
eco-ab: build/eco_ab/work/flow/results/6_final.gds
eco-ab-metal: build/eco_ab/work/metal/results/6_final.gds
