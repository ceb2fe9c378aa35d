# ECO 2 AT THE SITE: SITE-48 CHANGED IN METAL
# Release 2.2's routed and filled site, changed on its spare cells in a flow variant of its own
# under build/eco2/site. Nothing of build/site is written and no stamp of the base flow changes.
ECO2_SITE_WORK := $(ECO2_WORK)/site
ECO2_SITE_RESULTS := $(ECO2_SITE_WORK)/results/ihp-sg13g2/dss_site/eco2
ECO2_SITE_OBJECTS := $(ECO2_SITE_WORK)/objects/ihp-sg13g2/dss_site/eco2
ECO2_SITE_REPORTS := $(ECO2_SITE_WORK)/reports/ihp-sg13g2/dss_site/eco2
ECO2_SITE_FLOW = $(MAKE) -C $(ECO2_SITE_WORK) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SITE_CONFIG) \
                 WORK_HOME=$(ECO2_SITE_WORK) FLOW_VARIANT=eco2 \
                 -o $(ECO2_SITE_RESULTS)/1_2_yosys.v -o $(ECO2_SITE_RESULTS)/1_2_yosys.sdc
ECO2_SITE_DIGEST := runs/dss_site_placement.digest
ECO2_SITE_INPUTS := eco/spares.tcl eco/route.tcl eco/refill.tcl eco/rerouted.py eco/eco2/site_edits.tcl \
                    eco/eco2_site.mk $(ECO2_SITE_DIGEST) scripts/placement_digest.py scripts/fill_rules.py \
                    scripts/gds_merge.py scripts/gds_cells.py flow/site/fill.tcl flow/site/abstract.tcl

.PHONY: eco2-site-digest eco2-site-digest-compare eco2-synth-site eco2-site eco2-site-run eco2-site-equiv \
        eco2-site-check eco2-site-scan-flush eco2-site-stop-timing eco2-site-picture

# PLACEMENT DIGEST
# Written once from release 2.2's site and committed; the ECO's start and result are held to it.
eco2-site-digest:
	python3 scripts/placement_digest.py $(SITE_RESULTS)/6_final.def $(ECO2_SITE_DIGEST)

eco2-site-digest-compare:
	python3 scripts/placement_digest.py --compare $(or $(DIGEST_DEF),$(SITE_RESULTS)/6_final.def) $(ECO2_SITE_DIGEST)

# SYNTHESIS
# The released site's synthesis, settings and all, on the patched RTL in a work folder of its own.
# Its netlist is the ECO's reference for the final netlist at sign-off.
ECO2_SYNTH_SITE := $(ECO2_WORK)/synth_site

eco2-synth-site: eco2-src
	$(STAGE) $(ECO2_SYNTH_SITE)/.stamp \
	  "$(ECO2_SRC)/.stamp sdc/dss_site.sdc tools/synth.tcl tools/tools.mk flow/site/config.mk flow/site/site.mk" \
	  $(MAKE) site-synth SITE_WORK=$(ECO2_SYNTH_SITE) \
	    VERILOG_FILES="$$(echo $(ECO2_SRC)/rtl/site/*.v $(ECO2_SRC)/rtl/common/*.v $(ECO2_SRC)/rtl/ihp/*.v)"

# LAYOUT
# The start is held to the committed digest before anything is written. The metal fill comes off,
# the edits are made on the spares, the touched nets are routed again and the fill is drawn again
# with the site's rules (eco/refill.tcl). Then the final reports, the GDS as site-finish streams
# it, its cell check, the digest on the result, the nets that the router moved, and the site's
# views one corner a session. The base flow's stamps are hashed at the start and checked at the
# end, and the stage fails if anything in build/site is newer than its start.
eco2-site: site-all
	$(STAGE) $(ECO2_SITE_WORK)/.stamp "$(STAMPS)/site-abstract $(ECO2_SITE_INPUTS)" $(MAKE) eco2-site-run

eco2-site-run:
	python3 scripts/placement_digest.py --compare $(SITE_RESULTS)/6_final.def $(ECO2_SITE_DIGEST)
	rm -rf $(ECO2_SITE_WORK)
	mkdir -p $(ECO2_SITE_RESULTS)
	sha256sum $(STAMPS)/* > $(ECO2_SITE_WORK)/base_stamps.txt
	touch $(ECO2_SITE_WORK)/started
	cp $(SITE_RESULTS)/6_final.odb $(ECO2_SITE_RESULTS)/6_0_release.odb
	cp $(SITE_RESULTS)/6_final.sdc $(ECO2_SITE_RESULTS)/6_0_release.sdc
	cp $(SITE_RESULTS)/6_final.sdc $(ECO2_SITE_RESULTS)/6_1_fill.sdc
	cp $(SITE_RESULTS)/6_final.sdc $(ECO2_SITE_RESULTS)/6_final.sdc
	cp $(SITE_RESULTS)/1_2_yosys.v $(SITE_RESULTS)/1_2_yosys.sdc $(ECO2_SITE_RESULTS)/
	python3 scripts/fill_rules.py $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json $(ECO2_SITE_WORK)/fill.json $(FILL_RULES_ARGS)
	$(ECO2_SITE_FLOW) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run ECO_EDITS=$(ROOT)/eco/eco2/site_edits.tcl \
	  RUN_SCRIPT=$(ROOT)/eco/refill.tcl RUN_LOG_NAME_STEM=eco2_site NUM_CORES=4
	$(ECO2_SITE_FLOW) do-6_report NUM_CORES=4
	$(ECO2_SITE_FLOW) do-klayout_tech do-klayout
	gds="$$($(ECO2_SITE_FLOW) -s --no-print-directory print-GDS_FILES | sed -n 's/^GDS_FILES: //p')"; \
	empty="$$($(ECO2_SITE_FLOW) -s --no-print-directory print-GDS_ALLOW_EMPTY | sed -n 's/^GDS_ALLOW_EMPTY: //p')"; \
	test -n "$$gds" && python3 scripts/gds_merge.py $(ECO2_SITE_OBJECTS)/klayout.lyt $(ECO2_SITE_RESULTS)/6_final.def \
	  dss_site $(ECO2_SITE_RESULTS)/6_1_merged.gds "$$empty" $$gds
	cp $(ECO2_SITE_RESULTS)/6_1_merged.gds $(ECO2_SITE_RESULTS)/6_final.gds
	python3 scripts/gds_cells.py $(ECO2_SITE_RESULTS)/6_final.gds $(KIT_GDS) \
	  $(SRAM_GDS)/RM_IHPSG13_2P_512x32_c2_bm_bist.gds $(SRAM_GDS)/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
	python3 scripts/placement_digest.py --compare $(ECO2_SITE_RESULTS)/6_final.def $(ECO2_SITE_DIGEST)
	python3 eco/rerouted.py $(SITE_RESULTS)/6_final.def $(ECO2_SITE_RESULTS)/6_final.def \
	  $(ECO2_SITE_REPORTS)/eco_changes.txt $(ECO2_SITE_WORK)/rerouted.txt
	for corner in slow typ fast; do \
	  $(ECO2_SITE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/site/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    CORNER=$$corner ABSTRACT_SOURCE=6_final SITE_ABSTRACT_DIR=$(ECO2_SITE_WORK)/abstract || exit 1; \
	done
	sha256sum --check --quiet $(ECO2_SITE_WORK)/base_stamps.txt
	written="$$(find $(SITE_WORK) -newer $(ECO2_SITE_WORK)/started | head -n 5)"; \
	test -z "$$written" || { echo "$$written"; echo "eco2: build/site was written"; exit 1; }

# EQUIVALENCE
# The ECO's routed netlist against the patched RTL, with the site's own set-up. The checker takes
# no path through a symbolic link, so the work folder is named by its real path.
ECO2_EQUIV_SITE_RTL = $$(sort $$(wildcard $(ECO2_SRC)/rtl/site/*.v)) $$(sort $$(wildcard $(ECO2_SRC)/rtl/common/*.v)) \
                      $$(sort $$(wildcard $(ECO2_SRC)/rtl/ihp/*.v))

eco2-site-equiv: eco2-site eco2-src
	$(MAKE) -f tools/equiv.mk equiv-site EQUIV_NETLIST=$(ECO2_SITE_RESULTS)/6_final.v \
	  EQUIV_WORK=$$(realpath build)/eco2/site/equiv EQUIV_SITE_RTL='$(ECO2_EQUIV_SITE_RTL)'

# CHECKS OF THE LAYOUT
# The site's floorplan, scan and spare check on the ECO's database, and the scan flush of every
# chain of its netlist, the chains with the new registers among them
eco2-site-check: eco2-site
	$(ECO2_SITE_FLOW) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run \
	  RUN_SCRIPT=$(ROOT)/scripts/floorplan_check.tcl RUN_LOG_NAME_STEM=floorplan_check CHECK_DB=$(ECO2_SITE_RESULTS)/6_final.odb

eco2-site-scan-flush: eco2-site
	SCAN_SITE_NETLIST=$(ECO2_SITE_RESULTS)/6_final.v bash tests/run_scan_flush.sh $(ECO2_SITE_WORK)/scan site

# Setup and hold through the source stop's loads, release 2.2 against the ECO, at slow and fast
ECO2_STOP_TIMING := $(ECO2_SITE_WORK)/stop_timing
eco2-site-stop-timing: eco2-site
	mkdir -p $(ECO2_STOP_TIMING)
	for corner in slow fast; do \
	  for layout in release eco2; do \
	    results=$(SITE_RESULTS); \
	    if [ $$layout = eco2 ]; then results=$(ECO2_SITE_RESULTS); fi; \
	    $(ECO2_SITE_FLOW) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run RUN_SCRIPT=$(ROOT)/eco/eco2/site_stop_timing.tcl \
	      RUN_LOG_NAME_STEM=stop_timing_$${layout}_$$corner STOP_LAYOUT=$$layout STOP_CORNER=$$corner \
	      STOP_DB=$$results/6_final.odb STOP_SPEF=$$results/6_final.spef STOP_SDC=$(ROOT)/sdc/dss_site.sdc \
	      > $(ECO2_STOP_TIMING)/$${layout}_$$corner.txt || exit 1; \
	  done; \
	done
	grep -h '^stop_timing: [a-z0-9]* [a-z]* [a-z]* ' $(ECO2_STOP_TIMING)/*.txt | tee $(ECO2_STOP_TIMING)/summary.txt

# Spares used and nets routed again over the site, drawn by openroad from the ECO's DEF
eco2-site-picture: eco2-site
	$(ECO2_SITE_FLOW) run OPENROAD_EXE="$(shell command -v openroad) -gui" \
	  RUN_SCRIPT=$(ROOT)/eco/eco2/site_picture.tcl RUN_LOG_NAME_STEM=picture \
	  PICTURE_DEF=$(ECO2_SITE_RESULTS)/6_final.def PICTURE_CHANGES=$(ECO2_SITE_REPORTS)/eco_changes.txt \
	  PICTURE_PNG=$(ECO2_SITE_WORK)/eco2_site.png PICTURE_ZOOM_PNG=$(ECO2_SITE_WORK)/eco2_site_change.png \
	  QT_QPA_PLATFORM=offscreen
