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

.PHONY: eco2-site-digest eco2-site-digest-compare

# PLACEMENT DIGEST
# Written once from release 2.2's site and committed; the ECO's start and result are held to it.
eco2-site-digest:
	python3 scripts/placement_digest.py $(SITE_RESULTS)/6_final.def $(ECO2_SITE_DIGEST)

eco2-site-digest-compare:
	python3 scripts/placement_digest.py --compare $(or $(DIGEST_DEF),$(SITE_RESULTS)/6_final.def) $(ECO2_SITE_DIGEST)
