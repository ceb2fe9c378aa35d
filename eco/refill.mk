# METAL CHANGE ON THE FILLED TOP
# A metal-only change of the routed and filled top, in a flow variant of its own (REFILL_VARIANT,
# under REFILL_WORK), so that nothing of the source build is written. The start is held to the
# committed placement digest. The metal fill comes off, the nets that ECO_EDITS touches are
# routed again, and the fill is drawn again with the rules of the finish stage. With no
# ECO_EDITS the run routes nothing new and only draws the fill again.
REFILL_SOURCE ?= $(TOP_RESULTS)
REFILL_DIGEST ?= $(ROOT)/runs/dss_top_placement.digest
ECO_EDITS ?=
REFILL_WORK ?= $(ROOT)/build/eco_refill
REFILL_VARIANT ?= refill
REFILL_RESULTS = $(REFILL_WORK)/results/ihp-sg13g2/dss_top/$(REFILL_VARIANT)
REFILL_OBJECTS = $(REFILL_WORK)/objects/ihp-sg13g2/dss_top/$(REFILL_VARIANT)
REFILL_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/top/config.mk WORK_HOME=$(REFILL_WORK) \
              FLOW_VARIANT=$(REFILL_VARIANT) -o $(REFILL_RESULTS)/1_2_yosys.v -o $(REFILL_RESULTS)/1_2_yosys.sdc \
              $(REFILL_SITE_VIEWS)

# SITE CHANGED IN METAL
# REFILL_SITE names the work folder of a site changed in metal (its abstract/ and its results in
# REFILL_SITE_RESULTS); empty keeps the released site. Its views replace the released ones in
# every flow call after the digest check, so the timing, the LEF of the GDS merge and the cell
# count read the changed site. The released site's master stays in the database, so the changed
# site's LEF must have the released geometry. Its antenna figures may differ, but the stage's own
# antenna check still reads the released ones from the database; sign-off reads the new LEF.
REFILL_SITE ?=
REFILL_SITE_RESULTS ?= $(REFILL_SITE)/results/ihp-sg13g2/dss_site/$(REFILL_VARIANT)
site_views = SITE_ABSTRACT_DIR=$(1)/abstract SITE_LEF=$(1)/abstract/dss_site.lef \
             SITE_LIB_SLOW=$(1)/abstract/dss_site_slow.lib SITE_LIB_FAST=$(1)/abstract/dss_site_fast.lib \
             SITE_GDS=$(2)/6_final.gds SITE_FINAL_DEF=$(2)/6_final.def
REFILL_SITE_VIEWS = $(if $(REFILL_SITE),$(call site_views,$(REFILL_SITE),$(REFILL_SITE_RESULTS)))
REFILL_SITE_GDS = $(if $(REFILL_SITE),$(REFILL_SITE_RESULTS)/6_final.gds,$(SITE_RESULTS)/6_final.gds)
REFILL_SITE_FILES = $(addprefix $(REFILL_SITE)/abstract/,dss_site.lef dss_site_slow.lib dss_site_fast.lib) \
                    $(addprefix $(REFILL_SITE_RESULTS)/,6_final.gds 6_final.def)

.PHONY: eco-refill
eco-refill:
	python3 scripts/placement_digest.py --compare $(REFILL_SOURCE)/6_final.def $(REFILL_DIGEST)
	if [ -n "$(REFILL_SITE)" ]; then \
	  for file in $(REFILL_SITE_FILES); do \
	    test -s $$file || { echo "eco refill: no site view $$file"; exit 1; }; \
	  done; \
	  diff <(grep -v ANTENNA $(SITE_WORK)/abstract/dss_site.lef) <(grep -v ANTENNA $(REFILL_SITE)/abstract/dss_site.lef) \
	    || { echo "eco refill: the site's LEF in $(REFILL_SITE) has other geometry than the released one"; exit 1; }; \
	  lines=$$(diff $(SITE_WORK)/abstract/dss_site.lef $(REFILL_SITE)/abstract/dss_site.lef | grep -c '^[<>]' || true); \
	  echo "eco refill: site views from $(REFILL_SITE); $$lines antenna lines differ from the released LEF"; \
	fi
	rm -rf $(REFILL_WORK)
	mkdir -p $(REFILL_RESULTS)
	cp $(REFILL_SOURCE)/6_final.odb $(REFILL_RESULTS)/6_0_release.odb
	cp $(REFILL_SOURCE)/6_final.sdc $(REFILL_RESULTS)/6_0_release.sdc
	cp $(REFILL_SOURCE)/6_final.sdc $(REFILL_RESULTS)/6_1_fill.sdc
	cp $(REFILL_SOURCE)/1_2_yosys.v $(REFILL_SOURCE)/1_2_yosys.sdc $(REFILL_RESULTS)/
	python3 scripts/fill_rules.py $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json $(REFILL_WORK)/fill.json $(FILL_RULES_ARGS)
	$(REFILL_FLOW) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run ECO_EDITS=$(ECO_EDITS) \
	  RUN_SCRIPT=$(ROOT)/eco/refill.tcl RUN_LOG_NAME_STEM=eco_refill NUM_CORES=4
	$(REFILL_FLOW) do-6_report NUM_CORES=4
	$(REFILL_FLOW) do-klayout_tech do-klayout
	gds="$$($(REFILL_FLOW) -s --no-print-directory print-GDS_FILES | sed -n 's/^GDS_FILES: //p')"; \
	empty="$$($(REFILL_FLOW) -s --no-print-directory print-GDS_ALLOW_EMPTY | sed -n 's/^GDS_ALLOW_EMPTY: //p')"; \
	test -n "$$gds" && python3 scripts/gds_merge.py $(REFILL_OBJECTS)/klayout.lyt $(REFILL_RESULTS)/6_final.def \
	  dss_top $(REFILL_RESULTS)/6_final.gds "$$empty" $$gds
	python3 scripts/gds_cells.py $(REFILL_RESULTS)/6_final.gds $(KIT_GDS) $(REFILL_SITE_GDS) \
	  $(SRAM_GDS)/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
	python3 scripts/placement_digest.py --compare $(REFILL_RESULTS)/6_final.def $(REFILL_DIGEST)
