# FLAT TIMING
# scripts/flat_timing.tcl run by the router's binary, one mode and corner a session: the site
# alone, the top at the site's Liberty view, then both levels flat, which compares its figures with
# the other two. The routed netlists, SPEF and site views are copied first, since the flow may
# write its folders again. Every session runs; the target fails if any did.
ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef TOOLS_DIR
include $(ROOT)/tools/tools.mk
endif

FLAT_DIR ?= $(ROOT)/build/flat
FLAT_THREADS ?= 4
FLAT_SITE_RESULTS ?= $(ROOT)/build/site/results/ihp-sg13g2/dss_site/base
FLAT_TOP_RESULTS ?= $(ROOT)/build/top/results/ihp-sg13g2/dss_top/base
FLAT_SITE_VIEWS ?= $(ROOT)/build/site/abstract
FLAT_SESSIONS := func:slow func:fast shift:slow shift:fast

.PHONY: flat-timing flat-inputs

flat-inputs:
	mkdir -p $(FLAT_DIR)/inputs/site $(FLAT_DIR)/inputs/top $(FLAT_DIR)/reports
	cp $(FLAT_SITE_RESULTS)/6_final.v $(FLAT_SITE_RESULTS)/6_final.spef $(FLAT_DIR)/inputs/site/
	cp $(FLAT_SITE_VIEWS)/dss_site_slow.lib $(FLAT_SITE_VIEWS)/dss_site_fast.lib $(FLAT_DIR)/inputs/site/
	cp $(FLAT_TOP_RESULTS)/6_final.v $(FLAT_TOP_RESULTS)/6_final.spef $(FLAT_DIR)/inputs/top/

flat-timing: flat-inputs
	test -n "$(PNR_EXE)"
	failed=0; \
	for session in $(FLAT_SESSIONS); do \
	  mode=$${session%:*}; corner=$${session#*:}; \
	  for view in site top flat; do \
	    FLAT_VIEW=$$view FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    FLAT_SITE_DIR=$(FLAT_DIR)/inputs/site FLAT_TOP_DIR=$(FLAT_DIR)/inputs/top \
	    FLAT_OUT_DIR=$(FLAT_DIR)/reports \
	    $(PNR_EXE) -threads $(FLAT_THREADS) -exit $(ROOT)/scripts/flat_timing.tcl \
	      > $(FLAT_DIR)/reports/$${view}_$${mode}_$${corner}.log 2>&1 || failed=1; \
	    grep '^flat_timing:' $(FLAT_DIR)/reports/$${view}_$${mode}_$${corner}.log || failed=1; \
	  done; \
	done; \
	test $$failed -eq 0
