# ECO 2 AT THE TOP
# TOP_ID 0x0D55_0003 in metal on release 2.2's top (top-83), with the ECO's site in place of
# site-48. The site's results are read from build/eco2/site; every result of the top is written
# under build/eco2, never into build/top.
ECO2_SITE := $(ECO2_WORK)/site
ECO2_SITE_RESULTS := $(ECO2_SITE)/results/ihp-sg13g2/dss_site/eco2
ECO2_SITE_FILES := $(addprefix $(ECO2_SITE)/abstract/,dss_site.lef dss_site_slow.lib dss_site_fast.lib) \
                   $(addprefix $(ECO2_SITE_RESULTS)/,6_final.gds 6_final.def 6_final.v 6_final.spef)
ECO2_SITE_VIEWS = $(call site_views,$(ECO2_SITE),$(ECO2_SITE_RESULTS))
ECO2_TOP_WORK := $(ECO2_WORK)/top
ECO2_TOP_RESULTS := $(ECO2_TOP_WORK)/results/ihp-sg13g2/dss_top/eco2
ECO2_TOP_REPORTS := $(ECO2_TOP_WORK)/reports/ihp-sg13g2/dss_top/eco2
ECO2_TOP_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/top/config.mk WORK_HOME=$(ECO2_TOP_WORK) \
                FLOW_VARIANT=eco2 -o $(ECO2_TOP_RESULTS)/1_2_yosys.v -o $(ECO2_TOP_RESULTS)/1_2_yosys.sdc
ECO2_TOP_INPUTS := eco/spares.tcl eco/route.tcl eco/refill.tcl eco/refill.mk eco/eco2/top_edits.tcl eco/eco2_top.mk \
                   runs/dss_top_placement.digest flow/top/config.mk flow/top/fill_check.tcl flow/site/fill.tcl \
                   scripts/fill_rules.py scripts/gds_merge.py scripts/gds_cells.py scripts/placement_digest.py

.PHONY: eco2-top eco2-synth-top eco2-top-equiv eco2-top-scan-flush eco2-top-flat-timing eco2-arrivals \
        eco2-top-check eco2-top-sites eco2-top-sites-fault eco2-top-views eco2-top-picture signoff-eco2-top

# LAYOUT
# The refill stage on the released top, with the edits of TOP_ID and the ECO's site views given
# after its digest check. It is redone when the released top, a script of the change or a view of
# the ECO's site changes. rerouted.txt lists every net that moved besides the touched ones.
eco2-top:
	$(STAGE) $(ECO2_TOP_WORK)/.stamp "$(STAMPS)/top-final $(ECO2_TOP_INPUTS) $(ECO2_SITE_FILES)" \
	  $(MAKE) eco-refill REFILL_WORK=$(ECO2_TOP_WORK) REFILL_VARIANT=eco2 REFILL_SITE=$(ECO2_SITE) \
	    ECO_EDITS=$(ROOT)/eco/eco2/top_edits.tcl
	python3 eco/rerouted.py $(TOP_RESULTS)/6_final.def $(ECO2_TOP_RESULTS)/6_final.def \
	  $(ECO2_TOP_REPORTS)/eco_changes.txt $(ECO2_TOP_WORK)/rerouted.txt

# SYNTHESIS
# The released top's synthesis, settings and site views included, on the patched RTL in a work
# folder of its own. Its netlist is the reference of sign-off's equiv check.
ECO2_SYNTH_TOP := $(ECO2_WORK)/synth_top

eco2-synth-top: eco2-src
	$(STAGE) $(ECO2_SYNTH_TOP)/.stamp \
	  "$(ECO2_SRC)/.stamp $(SITE_WORK)/abstract/dss_site_*.lib sdc/dss_top.sdc tools/synth.tcl tools/tools.mk flow/top/config.mk flow/top/top.mk" \
	  $(MAKE) top-synth TOP_WORK=$(ECO2_SYNTH_TOP) \
	    VERILOG_FILES="$$(echo $(ECO2_SRC)/rtl/top/*.v $(ECO2_SRC)/rtl/common/*.v $(ECO2_SRC)/rtl/ihp/*.v)"

# EQUIVALENCE
# The ECO's routed netlist against the patched RTL, with the top's own set-up. The checker takes
# no path through a symbolic link, so the work folder is named by its real path.
ECO2_EQUIV_RTL = $$(sort $$(wildcard $(ECO2_SRC)/rtl/top/*.v)) $(ECO2_SRC)/rtl/site/dss_site.v \
                 $$(sort $$(wildcard $(ECO2_SRC)/rtl/common/*.v)) $$(sort $$(wildcard $(ECO2_SRC)/rtl/ihp/*.v))

eco2-top-equiv: eco2-top eco2-src
	$(MAKE) -f tools/equiv.mk equiv-top EQUIV_NETLIST=$(ECO2_TOP_RESULTS)/6_final.v \
	  EQUIV_WORK=$$(realpath build)/eco2/equiv_top EQUIV_TOP_RTL='$(ECO2_EQUIV_RTL)'

# SCAN
# Every chain of the ECO's top, linked with the ECO's site
eco2-top-scan-flush: eco2-top
	SCAN_TOP_NETLIST=$(ECO2_TOP_RESULTS)/6_final.v SCAN_SITE_NETLIST=$(ECO2_SITE_RESULTS)/6_final.v \
	  bash tests/run_scan_flush.sh $(ECO2_WORK)/scan_top top

# FLAT TIMING
# Both levels flat with the ECO's site and top, every mode and corner, on the flow's extraction
eco2-top-flat-timing: eco2-top
	$(MAKE) -f tools/flat.mk flat-timing FLAT_DIR=$(ECO2_WORK)/flat_top FLAT_TOP_RESULTS=$(ECO2_TOP_RESULTS) \
	  FLAT_SITE_RESULTS=$(ECO2_SITE_RESULTS) FLAT_SITE_VIEWS=$(ECO2_SITE)/abstract

# CLOCK ARRIVALS
# At the sites' pins and the top's sinks, at slow and fast: release 2.2 with site-48's views, then
# the ECO with its site's views. The lines that differ are printed; none fails the target.
eco2-arrivals: eco2-top
	for corner in slow fast; do \
	  $(ECO2_TOP_FLOW) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run RUN_SCRIPT=$(ROOT)/scripts/clock_report_top.tcl \
	    RUN_LOG_NAME_STEM=clock_release_$$corner CLOCK_CORNER=$$corner CLOCK_DB=$(TOP_RESULTS)/6_final.odb \
	    CLOCK_PARASITICS=$(TOP_RESULTS)/6_final.spef CLOCK_SITE_LIB=$(SITE_WORK)/abstract/dss_site_$$corner.lib \
	    > $(ECO2_WORK)/arrivals_release_$$corner.txt || exit 1; \
	  $(ECO2_TOP_FLOW) $(ECO2_SITE_VIEWS) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run \
	    RUN_SCRIPT=$(ROOT)/scripts/clock_report_top.tcl RUN_LOG_NAME_STEM=clock_eco2_$$corner CLOCK_CORNER=$$corner \
	    CLOCK_DB=$(ECO2_TOP_RESULTS)/6_final.odb CLOCK_PARASITICS=$(ECO2_TOP_RESULTS)/6_final.spef \
	    CLOCK_SITE_LIB=$(ECO2_SITE)/abstract/dss_site_$$corner.lib > $(ECO2_WORK)/arrivals_eco2_$$corner.txt || exit 1; \
	done
	for corner in slow fast; do \
	  echo "eco2: arrivals at $$corner, release 2.2 (<) against the ECO (>)"; \
	  diff <(grep '^clock_report_top: [a-z_]* [a-z_u]' $(ECO2_WORK)/arrivals_release_$$corner.txt | grep -v ': database\|: corner') \
	    <(grep '^clock_report_top: [a-z_]* [a-z_u]' $(ECO2_WORK)/arrivals_eco2_$$corner.txt | grep -v ': database\|: corner') \
	    && echo "eco2: no difference"; \
	done; true

# FLOORPLAN AND SPARES
# The top's check on the ECO's database, with the ECO's site counted in the cells of all levels
eco2-top-check: eco2-top
	$(ECO2_TOP_FLOW) $(ECO2_SITE_VIEWS) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run \
	  RUN_SCRIPT=$(ROOT)/scripts/floorplan_check_top.tcl RUN_LOG_NAME_STEM=floorplan_check_6_final \
	  CHECK_DB=$(ECO2_TOP_RESULTS)/6_final.odb CHECK_UTILIZATION=0

# THE ECO'S SITE IN THE TOP'S GDS
# The top's GDS must place the ECO's site four times with its whole layout. A site GDS equal to
# site-48's would make the check say nothing about the change, so it fails too.
eco2-top-sites: eco2-top
	! cmp -s $(ECO2_SITE_RESULTS)/6_final.gds $(SITE_RESULTS)/6_final.gds \
	  || { echo "eco2: $(ECO2_SITE_RESULTS)/6_final.gds is site-48's GDS, not the ECO's site"; exit 1; }
	python3 scripts/gds_sites.py $(ECO2_TOP_RESULTS)/6_final.gds $(ECO2_SITE_RESULTS)/6_final.gds

# Each run must fail on the site's own cell: the ECO's top against site-48's GDS, and release 2.2's
# top, which carries site-48, against the ECO's site
eco2-top-sites-fault: eco2-top
	! python3 scripts/gds_sites.py $(ECO2_TOP_RESULTS)/6_final.gds $(SITE_RESULTS)/6_final.gds \
	  > $(ECO2_WORK)/sites_fault_eco2_top.log 2>&1
	grep -E '^gds_sites: FAIL .*\(cell dss_site differs' $(ECO2_WORK)/sites_fault_eco2_top.log
	! python3 scripts/gds_sites.py $(TOP_RESULTS)/6_final.gds $(ECO2_SITE_RESULTS)/6_final.gds \
	  > $(ECO2_WORK)/sites_fault_release_top.log 2>&1
	grep -E '^gds_sites: FAIL .*\(cell dss_site differs' $(ECO2_WORK)/sites_fault_release_top.log
	@echo "eco2-top-sites-fault: site-48 was told from the ECO's site both ways"

# LEF AND PIN TABLE
# The ECO's top LEF and slow view, written as the hand-off writes them, and its pin table. Pins and
# LEF geometry must equal release 2.2's hand-off views (make handoff); antenna figures that the
# rerouting changed are listed.
ECO2_VIEWS := $(ECO2_TOP_WORK)/views

eco2-top-views: eco2-top
	test -s $(HANDOFF)/dss_top.lef -a -s $(HANDOFF)/dss_top.pins.csv
	$(ECO2_TOP_FLOW) $(ECO2_SITE_VIEWS) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run NUM_CORES=2 \
	  RUN_SCRIPT=$(ROOT)/flow/top/abstract.tcl RUN_LOG_NAME_STEM=views_slow CORNER=slow HANDOFF_DIR=$(ECO2_VIEWS) \
	  TOP_SDC=$(ROOT)/sdc/dss_top.sdc
	python3 scripts/pin_table.py $(ECO2_TOP_RESULTS)/6_final.def $(ECO2_VIEWS)/dss_top.pins.csv
	diff <(grep -v '^#' $(HANDOFF)/dss_top.pins.csv) <(grep -v '^#' $(ECO2_VIEWS)/dss_top.pins.csv)
	diff <(grep -v '^#\|ANTENNA' $(HANDOFF)/dss_top.lef) <(grep -v '^#\|ANTENNA' $(ECO2_VIEWS)/dss_top.lef)
	@echo "eco2: pin table and LEF geometry equal release 2.2's; antenna lines that differ:"
	-diff $(HANDOFF)/dss_top.lef $(ECO2_VIEWS)/dss_top.lef

# PICTURE
# The spares used and the nets routed again over the ECO's top
eco2-top-picture: eco2-top
	klayout -zz -r scripts/eco_picture.py -rd gds=$(ECO2_TOP_RESULTS)/6_final.gds -rd def=$(ECO2_TOP_RESULTS)/6_final.def \
	  -rd changes=$(ECO2_TOP_REPORTS)/eco_changes.txt -rd moved=$(ECO2_TOP_WORK)/rerouted.txt \
	  -rd png=$(ECO2_TOP_WORK)/eco2_top.png -rd zoom_png=$(ECO2_TOP_WORK)/eco2_top_change.png

# SIGN-OFF
# The site's whole run on the ECO's site must stand under build/signoff for the check of levels.
signoff-eco2-top: eco2-synth-top eco2-top
	signoff run signoff/dss_top_eco2.toml
