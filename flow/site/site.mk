# SITE PARTITION FLOW
# Each target runs one stage of the flow on the database of the stage before, into build/site.
SITE_CONFIG := $(abspath flow/site/config.mk)
SITE_WORK := $(abspath build/site)
SITE_RESULTS := $(SITE_WORK)/results/ihp-sg13g2/dss_site/base
SITE_OBJECTS := $(SITE_WORK)/objects/ihp-sg13g2/dss_site/base
SITE_FLOW = $(MAKE) -C $(SITE_WORK) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SITE_CONFIG) WORK_HOME=$(SITE_WORK)

.PHONY: site-synth site-floorplan site-place site-cts site-grt site-route site-finish site-abstract site-report site-picture \
  site-clock-report site-congestion site-check

site-synth:
	mkdir -p $(SITE_WORK)
	$(SITE_FLOW) clean_synth
	$(SITE_FLOW) $(FLOW_SYNTH_GOAL)
	cp sdc/dss_site.sdc $(SITE_RESULTS)/1_2_yosys.sdc
	$(SITE_FLOW) do-1_synth

site-floorplan:
	$(SITE_FLOW) do-floorplan

site-place:
	$(SITE_FLOW) do-place

site-cts:
	$(SITE_FLOW) do-cts

# Global route alone, to read its overflow before detailed routing
site-grt:
	$(SITE_FLOW) do-grt

site-route:
	$(SITE_FLOW) do-route

# Fill, final reports with 6_final.def, and the GDS streamed with the macros' own. The flow's own
# merge adds a cell's shapes again for each GDS file that defines it (the two SRAM files share
# cells), so the project's merge takes each cell from the first file that defines it.
# Metal fill on Metal1 to TopMetal1 (TopMetal2 is the chip's). Metal2's fill keeps the kit's least
# spacing of 0.42 um, since at 0.6 um the SRAMs' own Metal2 held its whole-site density at 33.6%.
FILL_RULES_ARGS = --drop TopMetal2 --layer-space Metal2=0.42
site-finish:
	python3 $(abspath scripts/fill_rules.py) $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json $(SITE_WORK)/fill.json $(FILL_RULES_ARGS)
	$(SITE_FLOW) do-finish
	$(SITE_FLOW) do-klayout_tech do-klayout
	gds="$$($(SITE_FLOW) -s --no-print-directory print-GDS_FILES | sed -n 's/^GDS_FILES: //p')"; \
	empty="$$($(SITE_FLOW) -s --no-print-directory print-GDS_ALLOW_EMPTY | sed -n 's/^GDS_ALLOW_EMPTY: //p')"; \
	test -n "$$gds" && python3 $(abspath scripts/gds_merge.py) $(SITE_OBJECTS)/klayout.lyt $(SITE_RESULTS)/6_final.def \
	  dss_site $(SITE_RESULTS)/6_1_merged.gds "$$empty" $$gds
	cp $(SITE_RESULTS)/6_1_merged.gds $(SITE_RESULTS)/6_final.gds

# Views of the latest stage named by SITE_ABSTRACT_SOURCE, one corner a session
SITE_ABSTRACT_SOURCE ?= 3_place
site-abstract:
	for corner in slow typ fast; do \
	  $(SITE_FLOW) run RUN_SCRIPT=$(abspath flow/site/abstract.tcl) RUN_LOG_NAME_STEM=abstract_$$corner \
	    CORNER=$$corner ABSTRACT_SOURCE=$(SITE_ABSTRACT_SOURCE) SITE_ABSTRACT_DIR=$(SITE_WORK)/abstract || exit 1; \
	done

site-report:
	$(SITE_FLOW) run RUN_SCRIPT=$(abspath scripts/floorplan_report.tcl) RUN_LOG_NAME_STEM=floorplan_report

# Floorplan and scan targets of CHECK_DB or CHECK_DEF (default 3_place.odb); fails on a violation
site-check:
	$(SITE_FLOW) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run \
	  RUN_SCRIPT=$(abspath scripts/floorplan_check.tcl) RUN_LOG_NAME_STEM=floorplan_check

# Clock arrivals of CLOCK_DB (default 4_cts.odb) at CLOCK_CORNER, held to the CLOCK_MAX_* limits
# given on the command line. The flow's run target pipes into tee, so pipefail keeps the exit code.
site-clock-report:
	$(SITE_FLOW) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run \
	  RUN_SCRIPT=$(abspath scripts/clock_report.tcl) RUN_LOG_NAME_STEM=clock_report

# Picture of the latest stage named by SITE_PICTURE_SOURCE, drawn by openroad from a DEF
SITE_PICTURE_SOURCE ?= 3_place
site-picture:
	$(SITE_FLOW) $(SITE_PICTURE_SOURCE).odb.def
	$(SITE_FLOW) run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(abspath flow/site/picture.tcl) RUN_LOG_NAME_STEM=picture \
	  PICTURE_DEF=$(SITE_RESULTS)/$(SITE_PICTURE_SOURCE).odb.def PICTURE_PNG=$(SITE_WORK)/$(SITE_PICTURE_SOURCE).png \
	  QT_QPA_PLATFORM=offscreen

# Routing congestion heat maps of SITE_PICTURE_SOURCE, whole site and the gap between banks 0 and 1
site-congestion:
	$(SITE_FLOW) $(SITE_PICTURE_SOURCE).odb.def
	$(SITE_FLOW) run OPENROAD_EXE="$(shell command -v openroad) -gui" \
	  RUN_SCRIPT=$(abspath flow/site/congestion_picture.tcl) RUN_LOG_NAME_STEM=congestion_picture \
	  PICTURE_DEF=$(SITE_RESULTS)/$(SITE_PICTURE_SOURCE).odb.def \
	  PICTURE_PNG=$(SITE_WORK)/$(SITE_PICTURE_SOURCE)_congestion.png \
	  PICTURE_GAP_PNG=$(SITE_WORK)/$(SITE_PICTURE_SOURCE)_congestion_gap.png QT_QPA_PLATFORM=offscreen
