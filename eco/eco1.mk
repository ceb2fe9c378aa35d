# ECO 1, RELEASE 1.2: FALLING-EDGE TRIGGER SELECT
# The released sources stay as they are. The patches are applied to a copy in build/eco1/src,
# from which the bench, synthesis, equivalence and the sky130 reference of the ECO are built.
ECO1_WORK := $(ROOT)/build/eco1
ECO1_SRC := $(ECO1_WORK)/src
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/model.patch eco/eco1/bench.patch
ECO1_RELEASED := rtl/common/*.v rtl/ihp/*.v rtl/site/*.v rtl/sky130/*.v rtl/top/*.v tb/*.sv tb/*.f \
                 flow/reference/reference.mk tools/tools.mk tools/sim.mk tools/synth_reference.tcl \
                 sdc/dss_top.sdc sdc/reference_sky130.sdc scripts/wrapper_map.py tests/run_reference_bench.sh

.PHONY: eco1 eco1-src eco1-copy eco1-bench eco1-mutants eco1-coverage eco1-synth eco1-equiv \
        eco1-reference eco1-reference-bench

eco1: eco1-bench eco1-equiv eco1-layout eco1-equiv-layout eco1-scan-flush eco1-arrivals eco1-reference eco1-reference-bench

# PATCHED COPY
# Made again when a patch or a released file changes. A patch that needs fuzz or an offset
# stops the build, as one that does not apply at all. The copy's design description is the
# ECO's, since the reference bench reads its runs from there.
eco1-src:
	$(STAGE) $(ECO1_SRC)/.stamp "$(ECO1_PATCHES) $(ECO1_RELEASED) designs/dss_top_eco1.json eco/eco1.mk" \
	  $(MAKE) eco1-copy

eco1-copy:
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/designs $(ECO1_SRC)/doc
	cp --parents $(ECO1_RELEASED) $(ECO1_SRC)
	cp designs/dss_top_eco1.json $(ECO1_SRC)/designs/dss_top.json
	for patch in $(ECO1_PATCHES); do \
	  check=$$(patch -p1 -d $(ECO1_SRC) --dry-run --fuzz=0 --no-backup-if-mismatch < $$patch 2>&1) \
	    || { echo "$$check"; echo "eco1: $$patch does not apply"; exit 1; }; \
	  if grep -qiE 'hunk|offset|fuzz|reversed|ignoring' <<< "$$check"; then \
	    echo "$$check"; echo "eco1: $$patch does not apply cleanly"; exit 1; \
	  fi; \
	  patch -p1 -d $(ECO1_SRC) --fuzz=0 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done

# FUNCTION
# Sign-off's function checks on the patched design, each into its own folder
eco1-bench: eco1-src
	signoff run signoff/dss_top_eco1.toml --only design,bench --out build/signoff/eco1.bench

eco1-mutants: eco1-src
	signoff run signoff/dss_top_eco1.toml --only mutants --out build/signoff/eco1.mutants

eco1-coverage: eco1-src
	signoff run signoff/dss_top_eco1.toml --only coverage --out build/signoff/eco1.coverage

# SYNTHESIS
# The released top's synthesis, settings and all, on the patched RTL in a work folder of its own.
# Its netlist is the ECO's reference for the final netlist.
ECO1_SYNTH_WORK := $(ECO1_WORK)/synth
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH_WORK)/results/ihp-sg13g2/dss_top/base/1_2_yosys.v

eco1-synth: eco1-src site-all
	$(STAGE) $(ECO1_SYNTH_WORK)/.stamp \
	  "$(ECO1_SRC)/.stamp sdc/dss_top.sdc tools/synth.tcl tools/tools.mk flow/top/config.mk flow/top/top.mk" \
	  $(MAKE) top-synth TOP_WORK=$(ECO1_SYNTH_WORK) \
	    VERILOG_FILES="$$(echo $(ECO1_SRC)/rtl/top/*.v $(ECO1_SRC)/rtl/common/*.v $(ECO1_SRC)/rtl/ihp/*.v)"

# EQUIVALENCE
# That netlist against the patched RTL, with the top's own equivalence set-up. The checker takes
# no path through a symbolic link, so the work folder is named by its real path.
ECO1_EQUIV_RTL = $$(sort $$(wildcard $(ECO1_SRC)/rtl/top/*.v)) $(ECO1_SRC)/rtl/site/dss_site.v \
                 $$(sort $$(wildcard $(ECO1_SRC)/rtl/common/*.v)) $$(sort $$(wildcard $(ECO1_SRC)/rtl/ihp/*.v))

eco1-equiv: eco1-synth
	$(MAKE) -f tools/equiv.mk equiv-top EQUIV_NETLIST=$(ECO1_SYNTH_NETLIST) \
	  EQUIV_WORK=$$(realpath build)/eco1/equiv EQUIV_TOP_RTL='$(ECO1_EQUIV_RTL)'

# The ECO's routed netlist against the patched RTL, as the flow's last netlist is proved in CI
eco1-equiv-layout: eco1-layout eco1-src
	$(MAKE) -f tools/equiv.mk equiv-top EQUIV_NETLIST=$(ECO1_RESULTS)/6_final.v \
	  EQUIV_WORK=$$(realpath build)/eco1/equiv_layout EQUIV_TOP_RTL='$(ECO1_EQUIV_RTL)'

# SKY130 REFERENCE
# The released reference targets, run in the copy as they are: the patched RTL with the sky130
# wrappers at 10 ns, the IHP netlist beside it, and the wrapper map, which must equal the
# committed one since the ECO adds no wrapper. Then every run of the patched bench on the sky130
# netlist.
eco1-reference: eco1-src
	rm -f $(ECO1_SRC)/doc/wrapper_map.csv
	$(MAKE) -f $(ECO1_SRC)/flow/reference/reference.mk reference
	diff -u doc/wrapper_map.csv $(ECO1_SRC)/doc/wrapper_map.csv
	@echo "eco1: the wrapper map of the patched RTL equals doc/wrapper_map.csv"

eco1-reference-bench: eco1-reference
	bash $(ECO1_SRC)/tests/run_reference_bench.sh

# LAYOUT
# A metal-only change of the released top's routed database, in a flow variant of its own under
# build/eco1/top, so that nothing of the released build is written. The start is held to the
# committed placement digest of the release first.
ECO1_TOP_WORK := $(ECO1_WORK)/top
ECO1_RESULTS := $(ECO1_TOP_WORK)/results/ihp-sg13g2/dss_top/eco1
ECO1_OBJECTS := $(ECO1_TOP_WORK)/objects/ihp-sg13g2/dss_top/eco1
ECO1_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/top/config.mk WORK_HOME=$(ECO1_TOP_WORK) \
            FLOW_VARIANT=eco1 -o $(ECO1_RESULTS)/1_2_yosys.v -o $(ECO1_RESULTS)/1_2_yosys.sdc
ECO1_LAYOUT_INPUTS := eco/spares.tcl eco/route.tcl eco/rerouted.py eco/eco1/edits.tcl eco/eco1/layout.tcl \
                      eco/eco1.mk runs/dss_top_placement.digest scripts/gds_merge.py

.PHONY: eco1-layout eco1-layout-run eco1-equiv-layout eco1-arrivals eco1-scan-flush eco1-flat-timing signoff-eco1 eco1-handoff

eco1-layout: flow
	$(STAGE) $(ECO1_TOP_WORK)/.stamp "$(STAMPS)/top-final $(ECO1_LAYOUT_INPUTS)" $(MAKE) eco1-layout-run

eco1-layout-run:
	python3 scripts/placement_digest.py --compare $(TOP_RESULTS)/6_final.def runs/dss_top_placement.digest
	rm -rf $(ECO1_TOP_WORK)
	mkdir -p $(ECO1_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_0_release.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_0_release.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(ECO1_RESULTS)/
	$(ECO1_FLOW) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run \
	  RUN_SCRIPT=$(ROOT)/eco/eco1/layout.tcl RUN_LOG_NAME_STEM=eco1_layout NUM_CORES=4
	$(ECO1_FLOW) do-6_report NUM_CORES=4
	$(ECO1_FLOW) do-klayout_tech do-klayout
	gds="$$($(ECO1_FLOW) -s --no-print-directory print-GDS_FILES | sed -n 's/^GDS_FILES: //p')"; \
	empty="$$($(ECO1_FLOW) -s --no-print-directory print-GDS_ALLOW_EMPTY | sed -n 's/^GDS_ALLOW_EMPTY: //p')"; \
	test -n "$$gds" && python3 scripts/gds_merge.py $(ECO1_OBJECTS)/klayout.lyt $(ECO1_RESULTS)/6_final.def \
	  dss_top $(ECO1_RESULTS)/6_final.gds "$$empty" $$gds
	python3 scripts/gds_cells.py $(ECO1_RESULTS)/6_final.gds $(KIT_GDS) $(SITE_RESULTS)/6_final.gds \
	  $(SRAM_GDS)/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
	python3 eco/rerouted.py $(TOP_RESULTS)/6_final.def $(ECO1_RESULTS)/6_final.def \
	  $(ECO1_TOP_WORK)/reports/ihp-sg13g2/dss_top/eco1/eco1_changes.txt $(ECO1_WORK)/rerouted.txt

# Clock arrival at the sites' pins and the top's sinks, before and after, at slow and fast
eco1-arrivals: eco1-layout
	for corner in slow fast; do \
	  $(MAKE) top-clock-report CLOCK_CORNER=$$corner CLOCK_DB=$(TOP_RESULTS)/6_final.odb \
	    CLOCK_PARASITICS=$(TOP_RESULTS)/6_final.spef CLOCK_SITE_LIB=$(SITE_WORK)/abstract/dss_site_$$corner.lib \
	    > $(ECO1_WORK)/arrivals_release_$$corner.txt || exit 1; \
	  $(MAKE) top-clock-report CLOCK_CORNER=$$corner CLOCK_DB=$(ECO1_RESULTS)/6_final.odb \
	    CLOCK_PARASITICS=$(ECO1_RESULTS)/6_final.spef CLOCK_SITE_LIB=$(SITE_WORK)/abstract/dss_site_$$corner.lib \
	    > $(ECO1_WORK)/arrivals_eco1_$$corner.txt || exit 1; \
	done

# Every chain of the ECO's top, the one through the new register among them
eco1-scan-flush: eco1-layout
	SCAN_TOP_NETLIST=$(ECO1_RESULTS)/6_final.v bash tests/run_scan_flush.sh $(ECO1_WORK)/scan top

# Flat timing of the ECO's top with the released sites, every mode and corner
eco1-flat-timing: eco1-layout
	$(MAKE) flat-timing FLAT_TOP_RESULTS=$(ECO1_RESULTS) FLAT_DIR=$(ECO1_WORK)/flat

# SIGN-OFF
# After both released levels, whose verdicts the ECO's check of levels reads
signoff-eco1: eco1 eco1-flat-timing signoff-top
	signoff run signoff/dss_top_eco1.toml

# HAND-OFF VIEWS OF RELEASE 1.2
# The ECO's top beside release 1.1's views, written as those are: GDS, netlist, parasitics,
# Liberty one corner a session, and each mode's constraints read back by a second timer. Its LEF
# and pin table must equal release 1.1's, since the change moves no pin.
ECO1_HANDOFF = $(HANDOFF)/eco1
ECO1_HANDOFF_RUN = NUM_CORES=2 LOG_DIR=$(HANDOFF_WORK)/eco1_logs
eco1-handoff: eco1-layout
	test -n "$(HANDOFF_TIMER)"
	rm -rf $(ECO1_HANDOFF)
	mkdir -p $(ECO1_HANDOFF) $(HANDOFF_WORK)/eco1_logs
	for corner in slow typ fast; do \
	  $(ECO1_FLOW) run $(ECO1_HANDOFF_RUN) RUN_SCRIPT=$(ROOT)/flow/top/abstract.tcl RUN_LOG_NAME_STEM=handoff_$$corner \
	    CORNER=$$corner HANDOFF_DIR=$(ECO1_HANDOFF) TOP_SDC=$(ROOT)/sdc/dss_top.sdc \
	    ADDITIONAL_TYP_LIBS="$(SITE_WORK)/abstract/dss_site_typ.lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib" \
	    || exit 1; \
	done
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_HANDOFF)/dss_top.gds
	cp $(ECO1_RESULTS)/6_final.v $(ECO1_HANDOFF)/dss_top.v
	cp $(ECO1_RESULTS)/6_final.spef $(ECO1_HANDOFF)/dss_top.spef
	python3 scripts/gds_sites.py $(ECO1_HANDOFF)/dss_top.gds $(SITE_RESULTS)/6_final.gds
	for mode in func shift; do \
	  $(ECO1_FLOW) run $(ECO1_HANDOFF_RUN) RUN_SCRIPT=$(ROOT)/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_dss_top_$$mode \
	    HANDOFF_SDC=$(ROOT)/sdc/dss_top.sdc HANDOFF_MODE=$$mode HANDOFF_OUT=$(ECO1_HANDOFF)/dss_top.$$mode.sdc || exit 1; \
	  $(ECO1_FLOW) run $(ECO1_HANDOFF_RUN) OPENROAD_EXE=$(HANDOFF_TIMER) RUN_SCRIPT=$(ROOT)/scripts/handoff_check.tcl \
	    RUN_LOG_NAME_STEM=check_dss_top_$$mode CHECK_SDC=$(ECO1_HANDOFF)/dss_top.$$mode.sdc \
	    CHECK_NETLIST=$(ECO1_HANDOFF)/dss_top.v || exit 1; \
	done
	python3 scripts/pin_table.py $(ECO1_RESULTS)/6_final.def $(ECO1_HANDOFF)/dss_top.pins.csv
	diff <(grep -v '^#' $(HANDOFF)/dss_top.pins.csv) <(grep -v '^#' $(ECO1_HANDOFF)/dss_top.pins.csv)
	diff <(grep -v '^#\|ANTENNA' $(HANDOFF)/dss_top.lef) <(grep -v '^#\|ANTENNA' $(ECO1_HANDOFF)/dss_top.lef)
	@echo "eco1: pin table and LEF geometry equal release 1.1's; antenna areas that the rerouting changed:"
	-diff $(HANDOFF)/dss_top.lef $(ECO1_HANDOFF)/dss_top.lef
	ls -l $(ECO1_HANDOFF)
