# FLOW OF DSS_TOP
# Stage by stage into build/top. Included by the root Makefile; usable alone with
# make -f flow/top/top.mk top-place
TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_HOME ?= /opt/orfs/flow

include $(TOP_ROOT)/tools/tools.mk

TOP_WORK = $(TOP_ROOT)/build/top
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/dss_top/base
TOP_LOGS = $(TOP_WORK)/logs/ihp-sg13g2/dss_top/base
TOP_OBJECTS = $(TOP_WORK)/objects/ihp-sg13g2/dss_top/base
TOP_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_ROOT)/flow/top/config.mk \
           WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base
# Later stages must not run synthesis again. Each stage target reruns its stage whatever the
# file dates say; scripts/stage.sh decides by content whether to call it.
TOP_AFTER_SYNTH = -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-clean top-clock-report

top-synth:
	mkdir -p $(TOP_RESULTS) $(TOP_LOGS)
	$(TOP_FLOW) $(FLOW_SYNTH_GOAL) 2>&1 | tee $(TOP_LOGS)/1_2_yosys.log
	cp $(TOP_RESULTS)/1_synth.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) $(TOP_AFTER_SYNTH) do-1_synth

top-floorplan:
	$(TOP_FLOW) $(TOP_AFTER_SYNTH) do-floorplan

top-place:
	$(TOP_FLOW) $(TOP_AFTER_SYNTH) do-place

top-cts:
	$(TOP_FLOW) $(TOP_AFTER_SYNTH) do-cts

top-grt:
	$(TOP_FLOW) $(TOP_AFTER_SYNTH) do-grt

top-route:
	$(TOP_FLOW) $(TOP_AFTER_SYNTH) do-route

# The site's GDS carries its own standard cells and SRAM, which the kit's files define again, so
# the project's merge takes each cell from the first file that defines it.
# Fill as at the site
FILL_RULES_ARGS ?= --drop TopMetal2 --layer-space Metal2=0.42
top-final:
	python3 $(TOP_ROOT)/scripts/fill_rules.py $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json $(TOP_WORK)/fill.json $(FILL_RULES_ARGS)
	$(TOP_FLOW) $(TOP_AFTER_SYNTH) do-finish
	$(TOP_FLOW) $(TOP_AFTER_SYNTH) do-klayout_tech do-klayout
	gds="$$($(TOP_FLOW) -s --no-print-directory print-GDS_FILES | sed -n 's/^GDS_FILES: //p')"; \
	empty="$$($(TOP_FLOW) -s --no-print-directory print-GDS_ALLOW_EMPTY | sed -n 's/^GDS_ALLOW_EMPTY: //p')"; \
	test -n "$$gds" && python3 $(TOP_ROOT)/scripts/gds_merge.py $(TOP_OBJECTS)/klayout.lyt $(TOP_RESULTS)/6_final.def \
	  dss_top $(TOP_RESULTS)/6_1_merged.gds "$$empty" $$gds
	cp $(TOP_RESULTS)/6_1_merged.gds $(TOP_RESULTS)/6_final.gds

# Pictures from the DEF of a stage, since the router draws none
TOP_PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SITE_LEF ?= $(TOP_ROOT)/build/site/abstract/dss_site.lef
TOP_IMAGE_LEFS = $(TOP_PLATFORM_DIR)/lef/sg13g2_tech.lef $(TOP_PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                 $(TOP_PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(SITE_LEF)

top-image-%:
	$(TOP_FLOW) $(TOP_AFTER_SYNTH) $*.odb.def
	cd $(TOP_WORK) && QT_QPA_PLATFORM=offscreen TOP_IMAGE_LEFS="$(TOP_IMAGE_LEFS)" \
	  TOP_DEF=$(TOP_RESULTS)/$*.odb.def TOP_IMAGE=$(TOP_WORK)/dss_top_$*.png \
	  TOP_CENTRE_IMAGE=$(TOP_WORK)/dss_top_$*_centre.png \
	  openroad -no_splash -exit $(TOP_ROOT)/flow/top/image.tcl

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects

# Clock arrivals of CLOCK_DB (default 4_cts.odb) at CLOCK_CORNER over both levels, held to
# the CLOCK_MAX_* limits given on the command line. The flow's run target pipes into tee,
# so pipefail keeps the exit code.
CLOCK_CORNER ?= slow
top-clock-report:
	$(TOP_FLOW) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run CLOCK_CORNER=$(CLOCK_CORNER) \
	  RUN_SCRIPT=$(TOP_ROOT)/scripts/clock_report_top.tcl RUN_LOG_NAME_STEM=clock_report_$(CLOCK_CORNER)

# Routing congestion heat maps of a stage, whole top and centre, drawn by openroad from a DEF
top-congestion-%:
	$(TOP_FLOW) $(TOP_AFTER_SYNTH) $*.odb.def
	cd $(TOP_WORK) && QT_QPA_PLATFORM=offscreen TOP_IMAGE_LEFS="$(TOP_IMAGE_LEFS)" \
	  TOP_DEF=$(TOP_RESULTS)/$*.odb.def TOP_IMAGE=$(TOP_WORK)/dss_top_$*_congestion.png \
	  TOP_CENTRE_IMAGE=$(TOP_WORK)/dss_top_$*_congestion_centre.png \
	  openroad -gui -no_splash $(TOP_ROOT)/flow/top/congestion_image.tcl

# Floorplan and scan targets of CHECK_DB or CHECK_DEF (default 3_place.odb); fails on a violation.
# The centre's utilization is a placement figure, which CHECK_UTILIZATION=0 leaves unheld on a
# later stage. The log is named after the layout, so that the checks of two stages both stay.
TOP_CHECK_LAYOUT = $(basename $(notdir $(or $(CHECK_DEF),$(CHECK_DB),3_place.odb)))
.PHONY: top-check
top-check:
	$(TOP_FLOW) $(TOP_AFTER_SYNTH) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run \
	  RUN_SCRIPT=$(TOP_ROOT)/scripts/floorplan_check_top.tcl RUN_LOG_NAME_STEM=floorplan_check_$(TOP_CHECK_LAYOUT)

# Placement digest of the routed top (name, master, place and orientation of every cell but
# fill), for a metal-only change to hold its start against the committed one
TOP_DIGEST ?= $(TOP_ROOT)/runs/dss_top_placement.digest
.PHONY: top-digest top-digest-compare
top-digest:
	python3 $(TOP_ROOT)/scripts/placement_digest.py $(TOP_RESULTS)/6_final.def $(TOP_DIGEST)

top-digest-compare:
	python3 $(TOP_ROOT)/scripts/placement_digest.py --compare $(or $(DIGEST_DEF),$(TOP_RESULTS)/6_final.def) $(TOP_DIGEST)
