# METAL CHANGE ON THE FILLED TOP
# A metal-only change of the routed and filled top, in a flow variant of its own under
# build/eco_refill, so that nothing of the source build is written. The start is held to the
# committed placement digest. The metal fill comes off, the nets that ECO_EDITS touches are
# routed again, and the fill is drawn again with the rules of the finish stage. With no
# ECO_EDITS the run routes nothing new and only draws the fill again.
REFILL_SOURCE ?= $(TOP_RESULTS)
REFILL_DIGEST ?= $(ROOT)/runs/dss_top_placement.digest
ECO_EDITS ?=
REFILL_WORK := $(ROOT)/build/eco_refill
REFILL_RESULTS := $(REFILL_WORK)/results/ihp-sg13g2/dss_top/refill
REFILL_OBJECTS := $(REFILL_WORK)/objects/ihp-sg13g2/dss_top/refill
REFILL_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/top/config.mk WORK_HOME=$(REFILL_WORK) \
              FLOW_VARIANT=refill -o $(REFILL_RESULTS)/1_2_yosys.v -o $(REFILL_RESULTS)/1_2_yosys.sdc

.PHONY: eco-refill
eco-refill:
	python3 scripts/placement_digest.py --compare $(REFILL_SOURCE)/6_final.def $(REFILL_DIGEST)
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
	python3 scripts/gds_cells.py $(REFILL_RESULTS)/6_final.gds $(KIT_GDS) $(SITE_RESULTS)/6_final.gds \
	  $(SRAM_GDS)/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
	python3 scripts/placement_digest.py --compare $(REFILL_RESULTS)/6_final.def $(REFILL_DIGEST)
