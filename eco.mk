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
