# ECO 2, RELEASE 2.3: A TRIGGER THAT STOPS THE SOURCE
# The released sources stay as they are. The patches are applied to a copy in build/eco2/src,
# from which the bench, synthesis, equivalence and the sky130 reference of the ECO are built.
# Every result of the ECO is written under build/eco2, never into build/site or build/top.
ECO2_WORK := $(ROOT)/build/eco2
ECO2_SRC := $(ECO2_WORK)/src
ECO2_PATCHES := eco/eco2/rtl.patch $(wildcard eco/eco2/model.patch eco/eco2/bench.patch)
ECO2_RELEASED := rtl/common/*.v rtl/ihp/*.v rtl/site/*.v rtl/sky130/*.v rtl/top/*.v tb/*.sv tb/*.f \
                 flow/reference/reference.mk tools/tools.mk tools/sim.mk tools/synth_reference.tcl \
                 sdc/dss_top.sdc sdc/reference_sky130.sdc scripts/wrapper_map.py tests/run_reference_bench.sh
ECO2_DESIGNS := designs/dss_site_eco2.json designs/dss_top_eco2.json

.PHONY: eco2-src eco2-copy

# PATCHED COPY
# Made again when a patch or a released file changes. A patch that needs fuzz or an offset stops
# the build, as one that does not apply at all. The copy's design descriptions are the ECO's,
# since the reference bench reads its runs from there.
eco2-src:
	$(STAGE) $(ECO2_SRC)/.stamp "$(ECO2_PATCHES) $(ECO2_RELEASED) $(ECO2_DESIGNS) eco/eco2.mk" \
	  $(MAKE) eco2-copy

eco2-copy:
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)/designs $(ECO2_SRC)/doc
	cp --parents $(ECO2_RELEASED) $(ECO2_SRC)
	cp designs/dss_site_eco2.json $(ECO2_SRC)/designs/dss_site.json
	cp designs/dss_top_eco2.json $(ECO2_SRC)/designs/dss_top.json
	for patch in $(ECO2_PATCHES); do \
	  check=$$(patch -p1 -d $(ECO2_SRC) --dry-run --fuzz=0 --no-backup-if-mismatch < $$patch 2>&1) \
	    || { echo "$$check"; echo "eco2: $$patch does not apply"; exit 1; }; \
	  if grep -qiE 'hunk|offset|fuzz|reversed|ignoring' <<< "$$check"; then \
	    echo "$$check"; echo "eco2: $$patch does not apply cleanly"; exit 1; \
	  fi; \
	  patch -p1 -d $(ECO2_SRC) --fuzz=0 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
