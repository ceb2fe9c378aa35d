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

# FUNCTION
# Sign-off's function checks on the patched design, each into its own folder
.PHONY: eco2-function eco2-mutants eco2-coverage eco2-reference eco2-reference-bench
eco2-function: eco2-src
	signoff run signoff/dss_top_eco2.toml --only design,bench --out build/signoff/eco2_top.function
	signoff run signoff/dss_site_eco2.toml --only design,bench --out build/signoff/eco2_site.function

eco2-mutants: eco2-src
	signoff run signoff/dss_top_eco2.toml --only mutants --out build/signoff/eco2_top.mutants
	signoff run signoff/dss_site_eco2.toml --only mutants --out build/signoff/eco2_site.mutants

eco2-coverage: eco2-src
	signoff run signoff/dss_top_eco2.toml --only coverage --out build/signoff/eco2_top.coverage
	signoff run signoff/dss_site_eco2.toml --only coverage --out build/signoff/eco2_site.coverage

# SKY130 REFERENCE
# The released reference targets, run in the copy as they are: the patched RTL with the sky130
# wrappers at 10 ns, the IHP netlist beside it, and the wrapper map, which must equal the
# committed one since the ECO adds no wrapper. Then every run of the patched bench on the sky130
# netlist.
eco2-reference: eco2-src
	rm -f $(ECO2_SRC)/doc/wrapper_map.csv
	$(MAKE) -f $(ECO2_SRC)/flow/reference/reference.mk reference
	diff -u doc/wrapper_map.csv $(ECO2_SRC)/doc/wrapper_map.csv
	@echo "eco2: the wrapper map of the patched RTL equals doc/wrapper_map.csv"

eco2-reference-bench: eco2-reference
	bash $(ECO2_SRC)/tests/run_reference_bench.sh

# CHECKS OF BOTH ECO LEVELS
# The results of each level are named in eco/eco2_site.mk and eco/eco2_top.mk.
.PHONY: eco2-fill-power eco2-density eco2-extra-drc

# Power of both ECO levels on sign-off's workload, with their fill
eco2-fill-power:
	$(MAKE) fill-power FILL_POWER=$(ECO2_WORK)/fill_power \
	  FILL_SITE_DB=$(ECO2_SITE_RESULTS)/6_final.odb FILL_TOP_DB=$(ECO2_TOP_RESULTS)/6_final.odb \
	  FILL_SITE_CONFIG=signoff/dss_site_eco2.toml FILL_TOP_CONFIG=signoff/dss_top_eco2.toml \
	  FILL_SITE_RUN=build/signoff/dss_site_eco2 FILL_TOP_RUN=build/signoff/dss_top_eco2

# The kit's density deck on both ECO GDS files; the whole set of extra decks once, as a release
# runs it, by eco2-extra-drc (about three hours)
eco2-density:
	$(MAKE) extra-drc EXTRA_DRC=$(ECO2_WORK)/density EXTRA_DRC_DECKS=density \
	  EXTRA_DRC_SITE_GDS=$(ECO2_SITE_RESULTS)/6_final.gds EXTRA_DRC_TOP_GDS=$(ECO2_TOP_RESULTS)/6_final.gds

eco2-extra-drc:
	$(MAKE) extra-drc EXTRA_DRC=$(ECO2_WORK)/extra_drc \
	  EXTRA_DRC_SITE_GDS=$(ECO2_SITE_RESULTS)/6_final.gds EXTRA_DRC_TOP_GDS=$(ECO2_TOP_RESULTS)/6_final.gds
