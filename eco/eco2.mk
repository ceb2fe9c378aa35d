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

# SIGN-OFF
# The whole sign-off of both ECO levels after both released levels, whose routed DEFs are the
# freeze's start; the site first, since the top's check of levels reads the ECO site's verdict.
# Then every own check of the change.
.PHONY: signoff-eco2-site signoff-eco2 eco2-handoff
signoff-eco2-site: eco2-synth-site eco2-site
	signoff run signoff/dss_site_eco2.toml

signoff-eco2-top: signoff-eco2-site

# The checks run in four lanes side by side, each lane one after the other: the density deck, the
# long RTL comparison, the long netlist comparison, and the rest. Each lane writes folders of its
# own. The stages that every lane reads are made first, so that no two lanes make one at once.
.PHONY: eco2-lane-density eco2-lane-rtl eco2-lane-netlist eco2-lane-checks
signoff-eco2: signoff-eco2-site signoff-eco2-top
	$(MAKE) -j 1 eco2-src eco2-site eco2-top
	$(MAKE) -j 4 eco2-lane-density eco2-lane-rtl eco2-lane-netlist eco2-lane-checks

eco2-lane-density:
	$(MAKE) -j 1 eco2-density

eco2-lane-rtl:
	$(MAKE) -j 1 eco2-compare-long eco2-compare-fault

eco2-lane-netlist:
	$(MAKE) -j 1 eco2-compare-netlist eco2-compare-netlist-fault ECO2_NETLIST_LENGTH=long

eco2-lane-checks:
	$(MAKE) -j 1 eco2-bench eco2-bench-fault eco2-site-equiv eco2-top-equiv eco2-site-check eco2-top-check \
	  eco2-site-scan-flush eco2-top-scan-flush eco2-site-stop-timing eco2-arrivals eco2-top-sites \
	  eco2-top-sites-fault eco2-top-flat-timing eco2-fill-power eco2-reference eco2-reference-bench

# HAND-OFF VIEWS OF RELEASE 2.3
# Both ECO levels written as make handoff writes release 2.2's: GDS, netlists, parasitics, LEF,
# Liberty one corner a session, each mode's constraints read back by a second timer, pin tables,
# and the sky130 reference netlist of the patched RTL. Pin tables and LEF geometry must equal
# release 2.2's, which equal release 1.1's; antenna figures that the rerouting changed are listed.
ECO2_HANDOFF = $(HANDOFF)/eco2
ECO2_HANDOFF_RUN = NUM_CORES=2 LOG_DIR=$(HANDOFF_WORK)/eco2_logs
eco2-handoff: eco2-top eco2-reference
	test -n "$(HANDOFF_TIMER)"
	test -s $(HANDOFF)/dss_top.lef -a -s $(HANDOFF)/dss_site.lef
	rm -rf $(ECO2_HANDOFF)
	mkdir -p $(ECO2_HANDOFF) $(HANDOFF_WORK)/eco2_logs
	for corner in slow typ fast; do \
	  $(ECO2_TOP_FLOW) $(ECO2_SITE_VIEWS) run $(ECO2_HANDOFF_RUN) RUN_SCRIPT=$(ROOT)/flow/top/abstract.tcl \
	    RUN_LOG_NAME_STEM=handoff_$$corner CORNER=$$corner HANDOFF_DIR=$(ECO2_HANDOFF) TOP_SDC=$(ROOT)/sdc/dss_top.sdc \
	    ADDITIONAL_TYP_LIBS="$(ECO2_SITE)/abstract/dss_site_typ.lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib" \
	    || exit 1; \
	done
	cp $(ECO2_TOP_RESULTS)/6_final.gds $(ECO2_HANDOFF)/dss_top.gds
	cp $(ECO2_SITE_RESULTS)/6_final.gds $(ECO2_HANDOFF)/dss_site.gds
	cp $(ECO2_SITE)/abstract/dss_site.lef $(ECO2_SITE)/abstract/dss_site_slow.lib $(ECO2_SITE)/abstract/dss_site_typ.lib \
	  $(ECO2_SITE)/abstract/dss_site_fast.lib $(ECO2_HANDOFF)/
	cp $(ECO2_TOP_RESULTS)/6_final.v $(ECO2_HANDOFF)/dss_top.v
	cp $(ECO2_SITE_RESULTS)/6_final.v $(ECO2_HANDOFF)/dss_site.v
	cp $(ECO2_TOP_RESULTS)/6_final.spef $(ECO2_HANDOFF)/dss_top.spef
	cp $(ECO2_SITE_RESULTS)/6_final.spef $(ECO2_HANDOFF)/dss_site.spef
	cp $(ECO2_SRC)/build/reference/dss_top_sky130.v $(ECO2_HANDOFF)/dss_top_sky130.v
	python3 scripts/gds_sites.py $(ECO2_HANDOFF)/dss_top.gds $(ECO2_HANDOFF)/dss_site.gds
	for mode in func shift; do \
	  $(ECO2_SITE_FLOW) run $(ECO2_HANDOFF_RUN) RUN_SCRIPT=$(ROOT)/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_dss_site_$$mode \
	    HANDOFF_SDC=$(ROOT)/sdc/dss_site.sdc HANDOFF_MODE=$$mode HANDOFF_OUT=$(ECO2_HANDOFF)/dss_site.$$mode.sdc || exit 1; \
	  $(ECO2_TOP_FLOW) $(ECO2_SITE_VIEWS) run $(ECO2_HANDOFF_RUN) RUN_SCRIPT=$(ROOT)/scripts/handoff_sdc.tcl \
	    RUN_LOG_NAME_STEM=sdc_dss_top_$$mode HANDOFF_SDC=$(ROOT)/sdc/dss_top.sdc HANDOFF_MODE=$$mode \
	    HANDOFF_OUT=$(ECO2_HANDOFF)/dss_top.$$mode.sdc || exit 1; \
	  $(ECO2_SITE_FLOW) run $(ECO2_HANDOFF_RUN) OPENROAD_EXE=$(HANDOFF_TIMER) RUN_SCRIPT=$(ROOT)/scripts/handoff_check.tcl \
	    RUN_LOG_NAME_STEM=check_dss_site_$$mode CHECK_SDC=$(ECO2_HANDOFF)/dss_site.$$mode.sdc \
	    CHECK_NETLIST=$(ECO2_HANDOFF)/dss_site.v || exit 1; \
	  $(ECO2_TOP_FLOW) $(ECO2_SITE_VIEWS) run $(ECO2_HANDOFF_RUN) OPENROAD_EXE=$(HANDOFF_TIMER) \
	    RUN_SCRIPT=$(ROOT)/scripts/handoff_check.tcl RUN_LOG_NAME_STEM=check_dss_top_$$mode \
	    CHECK_SDC=$(ECO2_HANDOFF)/dss_top.$$mode.sdc CHECK_NETLIST=$(ECO2_HANDOFF)/dss_top.v || exit 1; \
	done
	python3 scripts/pin_table.py $(ECO2_SITE_RESULTS)/6_final.def $(ECO2_HANDOFF)/dss_site.pins.csv
	python3 scripts/pin_table.py $(ECO2_TOP_RESULTS)/6_final.def $(ECO2_HANDOFF)/dss_top.pins.csv
	for level in site top; do \
	  diff <(grep -v '^#' $(HANDOFF)/dss_$$level.pins.csv) <(grep -v '^#' $(ECO2_HANDOFF)/dss_$$level.pins.csv) || exit 1; \
	  diff <(grep -v '^#\|ANTENNA' $(HANDOFF)/dss_$$level.lef) <(grep -v '^#\|ANTENNA' $(ECO2_HANDOFF)/dss_$$level.lef) || exit 1; \
	done
	@echo "eco2: both levels' pin tables and LEF geometry equal release 2.2's; antenna lines that differ:"
	-for level in site top; do diff $(HANDOFF)/dss_$$level.lef $(ECO2_HANDOFF)/dss_$$level.lef; done
	ls -l $(ECO2_HANDOFF)
