# CELL COUNT OF ALL LEVELS
# The top's floorplan check counts a spare that drives a net with a load as a function cell, from
# the site's final DEF, and needs the site's final netlist to give every spare the same state. A
# copy of the ECO site's netlist with one used spare's output left open counts that spare as free:
# the top's check on the ECO must then fail.
CELL_COUNT_FAULT := $(ECO2_WORK)/cell_count_fault
.PHONY: eco2-cell-count-fault
eco2-cell-count-fault: eco2-top
	rm -rf $(CELL_COUNT_FAULT)
	mkdir -p $(CELL_COUNT_FAULT)
	python3 tests/cell_count/cut_spare.py $(ECO2_SITE_RESULTS)/6_final.def $(ECO2_SITE_RESULTS)/6_final.v \
	  $(CELL_COUNT_FAULT)/6_final.v
	! $(ECO2_TOP_FLOW) $(ECO2_SITE_VIEWS) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run \
	  RUN_SCRIPT=$(ROOT)/scripts/floorplan_check_top.tcl RUN_LOG_NAME_STEM=floorplan_check_count_fault \
	  CHECK_DB=$(ECO2_TOP_RESULTS)/6_final.odb CHECK_UTILIZATION=0 SITE_FINAL_NETLIST=$(CELL_COUNT_FAULT)/6_final.v \
	  > $(CELL_COUNT_FAULT)/check.log 2>&1
	grep -E 'spares: spare_\S+: used in the DEF, free in the netlist' $(CELL_COUNT_FAULT)/check.log
	grep -E 'FAIL the site.s spares could not be counted or their states disagree' $(CELL_COUNT_FAULT)/check.log
	@echo "eco2-cell-count-fault: the used spare counted as free failed the top's check"

