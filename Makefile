# roscoelite-dss: every result is rebuilt from the committed files by the targets below.
SHELL := /bin/bash
.DEFAULT_GOAL := help
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

include tools/tools.mk
include flow/site/site.mk
include flow/top/top.mk
include flow/reference/reference.mk
include tools/equiv.mk
include tools/flat.mk

STAGE := bash scripts/stage.sh

# A recipe line that names $(MAKE) runs even under make -n. A line that does more than call make
# calls it through SUBMAKE, so that a dry run only prints it.
SUBMAKE = $(MAKE)
STAMPS := build/stamps

.PHONY: help ci lock bench mutants coverage bench-site xcheck scan-flush site-all top-all flow early flow-gate signoff signoff-site signoff-top handoff power-sources power-sources-site power-sources-top

help:
	@echo "make ci        what CI runs: lock, bench and mutants, own benches, both levels' flow, early checks, equivalence"
	@echo "make bench     the testbench on the RTL through sign-off's design and bench checks"
	@echo "make flow      both levels from RTL to GDS, each stage redone only when its inputs changed"
	@echo "make signoff   the flow, then the whole sign-off of both levels and the project's own checks"
	@echo "make reference the sky130 reference netlist and the wrapper map"
	@echo "make port-compare  release 1.2's site with release 2.4's repair against rtl/ cycle by cycle, short runs (port-compare-long for sign-off)"
	@echo "make site-power-by-site  power of each site copy on its own activity in the top's bench, against sign-off's"

# LOCK
lock:
	signoff lock

# BENCH
# The top's bench tests all four sites where they stand; the site level reuses it.
bench:
	signoff run signoff/dss_top.toml --only lock,design,bench
	signoff run signoff/dss_site.toml --only lock,design,bench

mutants:
	signoff run signoff/dss_top.toml --only mutants --out build/signoff/dss_top.mutants
	signoff run signoff/dss_site.toml --only mutants --out build/signoff/dss_site.mutants

# Line and branch coverage of all bench runs, at both levels, from the RTL freeze on
coverage:
	signoff run signoff/dss_top.toml --only coverage --out build/signoff/dss_top.coverage
	signoff run signoff/dss_site.toml --only coverage --out build/signoff/dss_site.coverage

# The site built at P = 16, the low end of its range, for the search order below 128
bench-site:
	bash tests/run_site_bench.sh build/bench_site

# No control output of dss_top is unknown after reset, in four-state simulation
xcheck:
	bash tests/run_reset_xcheck.sh build/xcheck

# Every scan chain of both levels' final netlists shifts a pattern through in its traced length
scan-flush:
	bash tests/run_scan_flush.sh build/scan both

# LOCK BENCH
# dss_top at its ports for what the testbench never drives: finds that meet gaps in cap_valid, and
# lock-configuration writes at every frame position in VERIFY and LOCK. Sign-off runs it as an
# extra bench of the top's mutant and coverage checks.
LOCK_BENCH := build/lock_bench
.PHONY: lock-bench lock-bench-fault

lock-bench:
	bash tests/run_lock_bench.sh $(LOCK_BENCH)

# Each run must end on a failed check with its own wrong copy of rtl/: the compare closed while a
# lock-configuration write is at the pins, and a record that takes a word in a gap of cap_valid.
lock-bench-fault:
	rm -rf $(LOCK_BENCH)/enable $(LOCK_BENCH)/gap
	mkdir -p $(LOCK_BENCH)/enable $(LOCK_BENCH)/gap
	cp -r rtl $(LOCK_BENCH)/enable/rtl
	cp -r rtl $(LOCK_BENCH)/gap/rtl
	patch -d $(LOCK_BENCH)/enable -p1 --forward --batch < tests/port_compare/wrong_enable.patch
	patch -d $(LOCK_BENCH)/gap -p1 --forward --batch < tests/lock_bench/gap_take.patch
	! bash tests/run_lock_bench.sh $(LOCK_BENCH)/enable $(LOCK_BENCH)/enable/rtl lock_writes
	grep -E 'Assertion failed.* sweep' $(LOCK_BENCH)/enable/lock_writes.log
	! bash tests/run_lock_bench.sh $(LOCK_BENCH)/gap $(LOCK_BENCH)/gap/rtl find_gaps
	grep -E 'Assertion failed.*readback position' $(LOCK_BENCH)/gap/find_gaps.log
	@echo "lock-bench-fault: both wrong copies were caught"

# PORT COMPARISON WITH RELEASE 1.2
# Release 1.2's site RTL with release 2.4's repair, its modules renamed, and the site in rtl/ run
# on one stimulus; every output, CAP_STATUS and the loop state must agree in every cycle, at both
# ends of P's range.
PORT_COMPARE := build/port_compare
.PHONY: port-compare port-compare-long port-compare-source port-compare-fault

port-compare:
	bash tests/run_port_compare.sh $(PORT_COMPARE) 16 short
	bash tests/run_port_compare.sh $(PORT_COMPARE) 128 short

port-compare-long:
	bash tests/run_port_compare.sh $(PORT_COMPARE) 16 long
	bash tests/run_port_compare.sh $(PORT_COMPARE) 128 long

# The committed release 1.2 file is what its generator writes from commit 14f9a55 and
# tests/port_compare/release12_repair.patch
port-compare-source:
	mkdir -p $(PORT_COMPARE)
	python3 tests/port_compare/release12.py $(PORT_COMPARE)/release12_site.v
	cmp tests/port_compare/release12_site.v $(PORT_COMPARE)/release12_site.v \
	  || { echo "tests/port_compare/release12_site.v differs from what its generator writes"; exit 1; }

# A wrong clock-gate enable, patched into a copy of rtl/, must end the short runs on a mismatch.
# A patch that does not apply, a build that fails or a run that passes fails the target.
port-compare-fault:
	rm -rf $(PORT_COMPARE)/fault
	mkdir -p $(PORT_COMPARE)/fault
	cp -r rtl $(PORT_COMPARE)/fault/rtl
	patch -d $(PORT_COMPARE)/fault -p1 --forward --batch < tests/port_compare/wrong_enable.patch
	for p in 16 128; do \
	  ! bash tests/run_port_compare.sh $(PORT_COMPARE)/fault $$p short $(PORT_COMPARE)/fault/rtl || exit 1; \
	  grep -E '^PORT COMPARE FAIL: [0-9]+ mismatches' $(PORT_COMPARE)/fault/port_compare_p$${p}_short.log || exit 1; \
	done
	@echo "port-compare-fault: the wrong enable was caught at P = 16 and 128"

# MEMORY INPUTS AND RESET
# No address, write-data or mask pin of a memory at either level may be driven, through logic
# alone, by a register with an asynchronous reset: a reset that clears such a register under a
# write can write another word. The enables are listed with their registers. The fault runs put
# the reset back on the step tables' address registers in a copy of rtl/, and check a small
# memory whose address passes a mux selected by a reset register.
MEM_INPUTS ?= build/mem_inputs
.PHONY: mem-inputs mem-inputs-fault
mem-inputs:
	python3 scripts/mem_inputs.py designs/dss_site.json $(MEM_INPUTS)/site --macros 5
	python3 scripts/mem_inputs.py designs/dss_top.json $(MEM_INPUTS)/top --macros 22

mem-inputs-fault:
	rm -rf $(MEM_INPUTS)/fault
	mkdir -p $(MEM_INPUTS)/fault
	cp -r rtl $(MEM_INPUTS)/fault/rtl
	patch -d $(MEM_INPUTS)/fault -p1 --forward --batch < tests/mem_inputs/table_address_reset.patch
	! python3 scripts/mem_inputs.py designs/dss_top.json $(MEM_INPUTS)/fault/top --macros 22 \
	  --source $(MEM_INPUTS)/fault > $(MEM_INPUTS)/fault/top.log
	grep -E '^FAIL|^MEM' $(MEM_INPUTS)/fault/top.log
	grep -qE '^FAIL +u_seq_engine\.u_table0\.u_macro +A_ADDR .*table_addr_q\[0\]\[8:0\] async reset' $(MEM_INPUTS)/fault/top.log
	grep -qE '^FAIL +u_seq_engine\.u_table1\.u_macro +A_ADDR .*table_addr_q\[1\]\[8:0\] async reset' $(MEM_INPUTS)/fault/top.log
	tail -n 1 $(MEM_INPUTS)/fault/top.log | grep -qx 'MEM INPUTS FAIL'
	! python3 scripts/mem_inputs.py tests/mem_inputs/logic_cone.json $(MEM_INPUTS)/fault/cone --macros 1 \
	  > $(MEM_INPUTS)/fault/cone.log
	grep -E '^FAIL|^MEM' $(MEM_INPUTS)/fault/cone.log
	grep -qE '^FAIL +u_memory\.u_macro +A_ADDR .*select_q async reset' $(MEM_INPUTS)/fault/cone.log
	grep -qE '^PASS +u_memory\.u_macro +A_DIN ' $(MEM_INPUTS)/fault/cone.log
	@echo "mem-inputs-fault: the reset step-table address and the reset mux select were caught"

# FLOW
# Each stage runs only when the content of its inputs changed; a stage's stamp is an input of the
# next, so a change redoes every stage after it.
SITE_RTL := rtl/common/*.v rtl/ihp/*.v rtl/site/*.v
SITE_HOOKS := flow/site/*.tcl flow/site/config.mk flow/site/site.mk sdc/dss_site.sdc
TOP_RTL := rtl/common/*.v rtl/ihp/*.v rtl/site/dss_site.v rtl/top/*.v
TOP_HOOKS := flow/top/*.tcl flow/top/config.mk flow/top/top.mk sdc/dss_top.sdc flow/site/antennas.tcl flow/site/spare_cells.tcl

site-all:
	$(STAGE) $(STAMPS)/site-synth "$(SITE_RTL) sdc/dss_site.sdc tools/synth.tcl tools/tools.mk flow/site/config.mk flow/site/site.mk" $(MAKE) site-synth
	$(STAGE) $(STAMPS)/site-floorplan "$(STAMPS)/site-synth $(SITE_HOOKS)" $(MAKE) site-floorplan
	$(STAGE) $(STAMPS)/site-place "$(STAMPS)/site-floorplan" $(MAKE) site-place
	$(STAGE) $(STAMPS)/site-cts "$(STAMPS)/site-place" $(MAKE) site-cts
	$(STAGE) $(STAMPS)/site-grt "$(STAMPS)/site-cts" $(MAKE) site-grt
	$(STAGE) $(STAMPS)/site-route "$(STAMPS)/site-grt" $(MAKE) site-route NUM_CORES=8
	$(STAGE) $(STAMPS)/site-finish "$(STAMPS)/site-route scripts/gds_merge.py scripts/fill_rules.py flow/site/fill.tcl" $(MAKE) site-finish
	$(STAGE) $(STAMPS)/site-abstract "$(STAMPS)/site-finish" $(MAKE) site-abstract SITE_ABSTRACT_SOURCE=6_final

top-all: site-all
	$(STAGE) $(STAMPS)/top-synth "$(STAMPS)/site-abstract $(TOP_RTL) sdc/dss_top.sdc tools/synth.tcl tools/tools.mk flow/top/config.mk flow/top/top.mk" $(MAKE) top-synth
	$(STAGE) $(STAMPS)/top-floorplan "$(STAMPS)/top-synth $(STAMPS)/site-abstract $(TOP_HOOKS)" $(MAKE) top-floorplan
	$(STAGE) $(STAMPS)/top-place "$(STAMPS)/top-floorplan" $(MAKE) top-place
	$(STAGE) $(STAMPS)/top-cts "$(STAMPS)/top-place" $(MAKE) top-cts
	$(STAGE) $(STAMPS)/top-route "$(STAMPS)/top-cts" $(MAKE) top-route NUM_CORES=8
	$(STAGE) $(STAMPS)/top-final "$(STAMPS)/top-route scripts/gds_merge.py scripts/fill_rules.py flow/site/fill.tcl" $(MAKE) top-final

flow: top-all

# HAND-OFF VIEWS
# GDS, LEF, Liberty (one corner a session), netlists, parasitics, constraints and pin tables of
# both levels for the chip, from the routed layouts. The top's typical view needs the site's
# typical view, which the top's own flow does not load. Each mode's constraints are written with
# the port budgets resolved on the routed clock tree, then read back by a second timer from the
# netlist and the slow Liberty. The top's north pins above u_site2 and u_site3 run in mirrored
# bit order, since those sites are placed MY.
HANDOFF := $(ROOT)/build/handoff
HANDOFF_WORK := $(ROOT)/build/handoff_work
HANDOFF_RUN := NUM_CORES=2 LOG_DIR=$(HANDOFF_WORK)/logs
HANDOFF_TIMER := $(shell command -v sta)
handoff: flow gds-check
	test -n "$(HANDOFF_TIMER)"
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)/logs
	for corner in slow typ fast; do \
	  $(TOP_FLOW) $(TOP_AFTER_SYNTH) run $(HANDOFF_RUN) RUN_SCRIPT=$(ROOT)/flow/top/abstract.tcl RUN_LOG_NAME_STEM=handoff_$$corner \
	    CORNER=$$corner HANDOFF_DIR=$(HANDOFF) TOP_SDC=$(ROOT)/sdc/dss_top.sdc \
	    ADDITIONAL_TYP_LIBS="$(SITE_WORK)/abstract/dss_site_typ.lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib" \
	    || exit 1; \
	done
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/dss_top.gds
	cp $(SITE_RESULTS)/6_final.gds $(HANDOFF)/dss_site.gds
	cp $(SITE_WORK)/abstract/dss_site.lef $(HANDOFF)/dss_site.lef
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/dss_top.v
	cp $(SITE_RESULTS)/6_final.v $(HANDOFF)/dss_site.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/dss_top.spef
	cp $(SITE_RESULTS)/6_final.spef $(HANDOFF)/dss_site.spef
	python3 scripts/gds_sites.py $(HANDOFF)/dss_top.gds $(HANDOFF)/dss_site.gds
	for mode in func shift; do \
	  $(SITE_FLOW) run $(HANDOFF_RUN) RUN_SCRIPT=$(ROOT)/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_dss_site_$$mode \
	    HANDOFF_SDC=$(ROOT)/sdc/dss_site.sdc HANDOFF_MODE=$$mode HANDOFF_OUT=$(HANDOFF)/dss_site.$$mode.sdc || exit 1; \
	  $(TOP_FLOW) $(TOP_AFTER_SYNTH) run $(HANDOFF_RUN) RUN_SCRIPT=$(ROOT)/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_dss_top_$$mode \
	    HANDOFF_SDC=$(ROOT)/sdc/dss_top.sdc HANDOFF_MODE=$$mode HANDOFF_OUT=$(HANDOFF)/dss_top.$$mode.sdc || exit 1; \
	  $(SITE_FLOW) run $(HANDOFF_RUN) OPENROAD_EXE=$(HANDOFF_TIMER) RUN_SCRIPT=$(ROOT)/scripts/handoff_check.tcl \
	    RUN_LOG_NAME_STEM=check_dss_site_$$mode CHECK_SDC=$(HANDOFF)/dss_site.$$mode.sdc CHECK_NETLIST=$(HANDOFF)/dss_site.v || exit 1; \
	  $(TOP_FLOW) $(TOP_AFTER_SYNTH) run $(HANDOFF_RUN) OPENROAD_EXE=$(HANDOFF_TIMER) RUN_SCRIPT=$(ROOT)/scripts/handoff_check.tcl \
	    RUN_LOG_NAME_STEM=check_dss_top_$$mode CHECK_SDC=$(HANDOFF)/dss_top.$$mode.sdc CHECK_NETLIST=$(HANDOFF)/dss_top.v || exit 1; \
	done
	python3 scripts/pin_table.py $(SITE_RESULTS)/6_final.def $(HANDOFF)/dss_site.pins.csv
	python3 scripts/pin_table.py $(TOP_RESULTS)/6_final.def $(HANDOFF)/dss_top.pins.csv
	ls -l $(HANDOFF)

# GDS OF BOTH LEVELS
# Every cell of each level's GDS holds the shapes of its definition in the files it was built from,
# and the top's GDS places the site four times with the site's own geometry.
KIT_GDS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds
SRAM_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds
.PHONY: gds-check
gds-check:
	python3 scripts/gds_cells.py $(SITE_RESULTS)/6_final.gds $(KIT_GDS) \
	  $(SRAM_GDS)/RM_IHPSG13_2P_512x32_c2_bm_bist.gds $(SRAM_GDS)/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
	python3 scripts/gds_cells.py $(TOP_RESULTS)/6_final.gds $(KIT_GDS) $(SITE_RESULTS)/6_final.gds \
	  $(SRAM_GDS)/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
	python3 scripts/gds_sites.py $(TOP_RESULTS)/6_final.gds $(SITE_RESULTS)/6_final.gds

# KIT RULES THAT SIGN-OFF LEAVES OUT
# The kit's extra rule set, its density rules, its antenna deck and the stricter antenna copy, on
# each level's final GDS. Every marker must be listed in the accepted list with its reason, and a
# marker that carries a figure, such as a whole-die density, with a floor or a ceiling too. The two
# levels run side by side and each keeps its own verdict, so one call reports both. A call takes
# about three hours, most of it in the top's extra rule set, so neither ci nor signoff
# runs it. EXTRA_DRC_DECKS picks decks by name (maximal, density, antenna, antenna_strict).
EXTRA_DRC ?= build/extra_drc
EXTRA_DRC_SITE_GDS ?= $(SITE_RESULTS)/6_final.gds
EXTRA_DRC_TOP_GDS ?= $(TOP_RESULTS)/6_final.gds
EXTRA_DRC_ACCEPTED := signoff/extra_drc_accepted.csv
EXTRA_DRC_JOBS ?= 2
EXTRA_DRC_DECKS ?= maximal,density,antenna,antenna_strict
.PHONY: extra-drc
extra-drc:
	mkdir -p $(EXTRA_DRC)
	python3 scripts/extra_drc.py $(EXTRA_DRC_SITE_GDS) dss_site $(EXTRA_DRC)/site --accepted $(EXTRA_DRC_ACCEPTED) \
	  --decks $(EXTRA_DRC_DECKS) --jobs $(EXTRA_DRC_JOBS) > $(EXTRA_DRC)/site.log 2>&1 & site=$$!; \
	python3 scripts/extra_drc.py $(EXTRA_DRC_TOP_GDS) dss_top $(EXTRA_DRC)/top --accepted $(EXTRA_DRC_ACCEPTED) \
	  --decks $(EXTRA_DRC_DECKS) --jobs $(EXTRA_DRC_JOBS) > $(EXTRA_DRC)/top.log 2>&1 & top=$$!; \
	status=0; \
	wait $$site || status=1; \
	wait $$top || status=1; \
	cat $(EXTRA_DRC)/site.log $(EXTRA_DRC)/top.log; \
	exit $$status

# The density deck on the site's GDS with one small TopMetal2 square added, against a copy of the
# accepted list whose site Activ floor is 0.1 points over the release figure: both bounds must
# refuse their rows. The same report read again without its area lines must fail as unreadable.
EXTRA_DRC_FAULT := $(EXTRA_DRC)/fault
.PHONY: extra-drc-fault
extra-drc-fault:
	rm -rf $(EXTRA_DRC_FAULT)
	mkdir -p $(EXTRA_DRC_FAULT)/unread
	python3 tests/extra_drc/plant_faults.py $(SITE_RESULTS)/6_final.gds $(EXTRA_DRC_ACCEPTED) $(EXTRA_DRC_FAULT)
	! python3 scripts/extra_drc.py $(EXTRA_DRC_FAULT)/dss_site.gds dss_site $(EXTRA_DRC_FAULT)/bounds \
	  --accepted $(EXTRA_DRC_FAULT)/accepted.csv --decks density > $(EXTRA_DRC_FAULT)/bounds.log 2>&1
	cat $(EXTRA_DRC_FAULT)/bounds.log
	grep -E '\(AFil\.g in dss_site\): 34\.[0-9]+% is under its floor' $(EXTRA_DRC_FAULT)/bounds.log
	grep -E '\(TM2\.c in dss_site\): 0\.000[0-9]% is over its ceiling of 0%' $(EXTRA_DRC_FAULT)/bounds.log
	cp $(EXTRA_DRC_FAULT)/bounds/density.log $(EXTRA_DRC_FAULT)/unread/
	grep -v layer_area_um2 $(EXTRA_DRC_FAULT)/bounds/density.lyrdb > $(EXTRA_DRC_FAULT)/unread/density.lyrdb
	! python3 scripts/extra_drc.py $(EXTRA_DRC_FAULT)/dss_site.gds dss_site $(EXTRA_DRC_FAULT)/unread \
	  --accepted $(EXTRA_DRC_ACCEPTED) --decks density --report-only > $(EXTRA_DRC_FAULT)/unread.log 2>&1
	cat $(EXTRA_DRC_FAULT)/unread.log
	test $$(grep -c 'its marker gives none that can be read' $(EXTRA_DRC_FAULT)/unread.log) -eq 2
	@echo "extra-drc-fault: the lower Activ, the TopMetal2 square and the unreadable figures were refused"

# IR feed points where the assumed chip grid crosses each level's TopMetal1 pins; a site's south
# edge lies 15.12 um above the chip's, on the top's south edge row
power-sources: power-sources-site power-sources-top

power-sources-site:
	python3 scripts/power_sources.py $(SITE_RESULTS)/6_final.def signoff/dss_site.power.toml --chip-y-um 15.12

power-sources-top:
	python3 scripts/power_sources.py $(TOP_RESULTS)/6_final.def signoff/dss_top.power.toml

# The ten worst setup endpoints of each level's routed layout, slow corner, functional mode
worst-endpoints:
	$(SITE_FLOW) run RUN_SCRIPT=$(ROOT)/scripts/worst_endpoints.tcl RUN_LOG_NAME_STEM=worst_endpoints \
	  WORST_DB=$(SITE_RESULTS)/6_final.odb WORST_SDC=$(ROOT)/sdc/dss_site.sdc WORST_SPEF=$(SITE_RESULTS)/6_final.spef
	$(TOP_FLOW) $(TOP_AFTER_SYNTH) run RUN_SCRIPT=$(ROOT)/scripts/worst_endpoints.tcl RUN_LOG_NAME_STEM=worst_endpoints \
	  WORST_DB=$(TOP_RESULTS)/6_final.odb WORST_SDC=$(ROOT)/sdc/dss_top.sdc WORST_SPEF=$(TOP_RESULTS)/6_final.spef

# POWER BREAKDOWN
# Power of a sign-off run by unit, kind, register and clock gate, from its per-instance table and
# the level's final netlist; for the top, RUN=build/signoff/dss_top
# NETLIST=build/top/results/ihp-sg13g2/dss_top/base/6_final.v
RUN ?= build/signoff/dss_site
NETLIST ?= $(SITE_RESULTS)/6_final.v
.PHONY: power-breakdown
power-breakdown:
	python3 scripts/power_breakdown.py $(RUN) $(NETLIST)

# CELLS BY KIND AND UNIT
# Both levels of the build in build/ against another checkout's build folder (OLD), from their
# synthesized and final netlists and final DEFs, as tables for the cell record; OLD_NAME and
# NEW_NAME label the columns
OLD ?=
OLD_NAME ?= old
NEW_NAME ?= new
CELL_SITE := results/ihp-sg13g2/dss_site/base
CELL_TOP := results/ihp-sg13g2/dss_top/base
.PHONY: cell-table
cell-table:
	test -n "$(OLD)"
	python3 scripts/cell_table.py --title "dss_site, $(OLD_NAME) against $(NEW_NAME)" \
	  --old "$(OLD_NAME)" $(OLD)/site/$(CELL_SITE)/1_2_yosys.v $(OLD)/site/$(CELL_SITE)/6_final.v $(OLD)/site/$(CELL_SITE)/6_final.def \
	  --new "$(NEW_NAME)" build/site/$(CELL_SITE)/1_2_yosys.v build/site/$(CELL_SITE)/6_final.v build/site/$(CELL_SITE)/6_final.def
	python3 scripts/cell_table.py --title "dss_top, $(OLD_NAME) against $(NEW_NAME)" \
	  --old "$(OLD_NAME)" $(OLD)/top/$(CELL_TOP)/1_2_yosys.v $(OLD)/top/$(CELL_TOP)/6_final.v $(OLD)/top/$(CELL_TOP)/6_final.def \
	  --new "$(NEW_NAME)" build/top/$(CELL_TOP)/1_2_yosys.v build/top/$(CELL_TOP)/6_final.v build/top/$(CELL_TOP)/6_final.def

# Spread of each site clock gate's registers in the routed site, for the power record
gate-groups:
	GATE_DB=$(SITE_RESULTS)/6_final.odb $(PNR_EXE) -no_splash -exit $(ROOT)/scripts/gate_groups.tcl

# HOT SPOTS OF THE SITE'S GLOBAL ROUTE
# Cells in HOT_SPOT_BOX ("x1 y1 x2 y2" in um, as the router's tightest area) and the nets whose
# guides cross it, by unit; HOT_SPOT_DB is a database after global routing
HOT_SPOT_DB ?= $(SITE_RESULTS)/5_1_grt.odb
.PHONY: site-hot-spot
site-hot-spot:
	test -n "$(HOT_SPOT_BOX)"
	$(SITE_FLOW) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' run RUN_SCRIPT=$(ROOT)/scripts/hot_spot.tcl \
	  RUN_LOG_NAME_STEM=hot_spot HOT_SPOT_DB=$(HOT_SPOT_DB) HOT_SPOT_BOX="$(HOT_SPOT_BOX)"

# Hottest window of four by four gcells in CONGESTION_BOX ("x1 y1 x2 y2" in um) of openroad's
# congestion map of SITE_PICTURE_SOURCE; by default the east part of the logic, where release 2.1
# placed the aligner's shifter
CONGESTION_BOX ?= 1240 540 1462 820
.PHONY: site-congestion-windows
site-congestion-windows:
	rm -f $(SITE_WORK)/$(SITE_PICTURE_SOURCE)_congestion.csv
	$(SITE_FLOW) $(SITE_PICTURE_SOURCE).odb.def
	$(SITE_FLOW) run OPENROAD_EXE="$(shell command -v openroad) -gui" \
	  RUN_SCRIPT=$(ROOT)/scripts/congestion_map.tcl RUN_LOG_NAME_STEM=congestion_map \
	  CONGESTION_DEF=$(SITE_RESULTS)/$(SITE_PICTURE_SOURCE).odb.def \
	  CONGESTION_CSV=$(SITE_WORK)/$(SITE_PICTURE_SOURCE)_congestion.csv QT_QPA_PLATFORM=offscreen
	python3 scripts/congestion_windows.py $(SITE_WORK)/$(SITE_PICTURE_SOURCE)_congestion.csv $(CONGESTION_BOX)

# Router violations, global-route overflow, the hottest gcell and final slack of both levels, against
# tb/pending
flow-gate:
	python3 scripts/flow_gate.py

# EARLY CHECKS
# Constraints of each level on its placed layout, every mode and corner. The flow writes a
# stage's DEF under the stage's bare file name.
early:
	$(SITE_FLOW) 3_place.odb.def
	signoff run signoff/dss_site.toml --early $(SITE_RESULTS)/3_place.odb.def
	$(TOP_FLOW) $(TOP_AFTER_SYNTH) 3_place.odb.def
	signoff run signoff/dss_top.toml --early $(TOP_RESULTS)/3_place.odb.def

ci: lock bench mutants coverage bench-site xcheck port-compare port-compare-fault mem-inputs mem-inputs-fault flow flow-gate \
  gds-check early equiv scan-flush flat-timing
	$(MAKE) site-check CHECK_DB=$(SITE_RESULTS)/6_final.odb
	$(MAKE) top-check CHECK_DB=$(TOP_RESULTS)/6_final.odb CHECK_UTILIZATION=0
	$(MAKE) top-check CHECK_DB=$(TOP_RESULTS)/3_place.odb
	$(MAKE) dry-run-check
	$(MAKE) dry-run-check-fault

# DRY RUN
# make -n runs every recipe line that names $(MAKE), so a dry run of the flow calls the stage
# script. On a built tree, a dry run of sign-off and the hand-off must leave every
# file of build/ and of the checkout as it was. The fault case sets the site's synthesis stamp to
# a wrong hash and runs the check with release 2.3's stage script, which then writes the stamp:
# the check must fail. The current script, on the same stale stamp, must pass. Every stamp is put
# back after each run.
DRY_RUN := build/dry_run_check
DRY_RUN_TARGETS := signoff handoff
RELEASE23_STAGE_SHA := 340f3d70c3f5a8d82bcc5cd58a1c1235ba42718252bc1491acc8f400881b2a77
.PHONY: dry-run-check dry-run-check-fault
dry-run-check:
	python3 scripts/dry_run_check.py --out $(DRY_RUN)/tree $(DRY_RUN_TARGETS)

dry-run-check-fault:
	rm -rf $(DRY_RUN)/fault
	mkdir -p $(DRY_RUN)/fault/release23
	cp -r scripts $(DRY_RUN)/fault/release23/
	patch -d $(DRY_RUN)/fault/release23 -p1 --fuzz=0 --batch --quiet < tests/dry_run/release23_stage.patch
	echo "$(RELEASE23_STAGE_SHA)  $(DRY_RUN)/fault/release23/scripts/stage.sh" | sha256sum --check
	mkdir -p $(DRY_RUN)/fault/old
	! python3 scripts/dry_run_check.py --out $(DRY_RUN)/fault/old --stale $(STAMPS)/site-synth \
	  --stage "bash $(DRY_RUN)/fault/release23/scripts/stage.sh" $(DRY_RUN_TARGETS) > $(DRY_RUN)/fault/old/check.txt
	cat $(DRY_RUN)/fault/old/check.txt
	grep -q '^dry-run-check: changed $(STAMPS)/site-synth$$' $(DRY_RUN)/fault/old/check.txt
	python3 scripts/dry_run_check.py --out $(DRY_RUN)/fault/new --stale $(STAMPS)/site-synth $(DRY_RUN_TARGETS)
	@echo "dry-run-check-fault: release 2.3's stage script wrote a stamp under make -n and was caught"

# TWO BUILDS COMPARED
# The final DEFs, netlists and parasitics of both levels' layouts in build/ against another build
# folder (BUILD_COMPARE_OLD) byte for byte, and their GDS with the dates set aside. The fault case
# compares build/ with a copy of its layouts in which one coordinate of the site's GDS moved.
BUILD_COMPARE_OLD ?=
BUILD_COMPARE_FAULT := build/build_compare_fault
.PHONY: build-compare build-compare-fault
build-compare:
	test -n "$(BUILD_COMPARE_OLD)"
	python3 scripts/build_compare.py $(BUILD_COMPARE_OLD) build

build-compare-fault:
	rm -rf $(BUILD_COMPARE_FAULT)
	for folder in site/$(CELL_SITE) top/$(CELL_TOP); do \
	  mkdir -p $(BUILD_COMPARE_FAULT)/$$folder || exit 1; \
	  for name in 6_final.def 6_final.v 6_final.spef 6_final.gds; do \
	    ln -s $$(realpath build/$$folder/$$name) $(BUILD_COMPARE_FAULT)/$$folder/$$name || exit 1; \
	  done; \
	done
	rm $(BUILD_COMPARE_FAULT)/site/$(CELL_SITE)/6_final.gds
	python3 -c 'import struct, sys; data = bytearray(open(sys.argv[1], "rb").read()); \
	  position = next(i for i in range(0, len(data), 2) if data[i + 2:i + 4] == b"\x10\x03"); \
	  data[position + 7] ^= 1; open(sys.argv[2], "wb").write(data)' \
	  build/site/$(CELL_SITE)/6_final.gds $(BUILD_COMPARE_FAULT)/site/$(CELL_SITE)/6_final.gds
	! python3 scripts/build_compare.py build $(BUILD_COMPARE_FAULT) > $(BUILD_COMPARE_FAULT)/compare.log
	grep -x 'build_compare: site 6_final.gds: DIFFERS' $(BUILD_COMPARE_FAULT)/compare.log
	@echo "build-compare-fault: one moved coordinate in the site's GDS was found"

# FILL PICTURES
# Metal5, the layer that takes the most fill, with its fill, over each level's final GDS
.PHONY: fill-pictures
fill-pictures:
	klayout -zz -r scripts/fill_picture.py -rd gds=$(SITE_RESULTS)/6_final.gds -rd png=build/dss_site_fill.png -rd layer=67
	klayout -zz -r scripts/fill_picture.py -rd gds=$(TOP_RESULTS)/6_final.gds -rd png=build/dss_top_fill.png -rd layer=67

# POWER OF THE FILL
# Sign-off's extraction leaves the metal fill out, so each level's power on sign-off's workload is
# timed again with the flow extractor's parasitics with and without the fill of the routed
# database, and the difference is added to sign-off's figure. The top counts each site's share
# four times. The goals are the power goals of the levels' sign-off configurations.
FILL_POWER ?= build/fill_power
FILL_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FILL_TIMER := $(shell command -v openroad)
FILL_SIGNOFF ?= build/signoff
FILL_SITE_DB ?= $(SITE_RESULTS)/6_final.odb
FILL_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
FILL_SITE_CONFIG ?= signoff/dss_site.toml
FILL_TOP_CONFIG ?= signoff/dss_top.toml
FILL_SITE_RUN ?= $(FILL_SIGNOFF)/dss_site
FILL_TOP_RUN ?= $(FILL_SIGNOFF)/dss_top
power_goal = $(shell python3 -c 'import sys, tomllib; print(*[g["max"] for g in tomllib.load(open(sys.argv[1], "rb")).get("goal", []) if g["figure"] == "power_mw"])' $(1))
.PHONY: fill-power
fill-power:
	test -n "$(PNR_EXE)" -a -n "$(FILL_TIMER)"
	test -n "$(call power_goal,$(FILL_SITE_CONFIG))" -a -n "$(call power_goal,$(FILL_TOP_CONFIG))"
	rm -rf $(FILL_POWER)
	mkdir -p $(FILL_POWER)/site $(FILL_POWER)/top
	FILL_DB=$(FILL_SITE_DB) FILL_RULES=$(FILL_RULES) FILL_OUT=$(FILL_POWER)/site \
	  $(PNR_EXE) -threads 4 -exit scripts/fill_extract.tcl > $(FILL_POWER)/site/extract.log 2>&1
	grep '^fill_extract: dss_site' $(FILL_POWER)/site/extract.log
	FILL_RUN=$(FILL_SITE_RUN) FILL_SPEF_DIR=$(FILL_POWER)/site FILL_GOAL_MW=$(call power_goal,$(FILL_SITE_CONFIG)) \
	  $(FILL_TIMER) -no_splash -no_init -threads 1 -exit scripts/fill_power.tcl > $(FILL_POWER)/site/power.log 2>&1
	grep '^fill_power:' $(FILL_POWER)/site/power.log
	grep -q '^fill_power: pass' $(FILL_POWER)/site/power.log
	FILL_DB=$(FILL_TOP_DB) FILL_RULES=$(FILL_RULES) FILL_OUT=$(FILL_POWER)/top \
	  $(PNR_EXE) -threads 4 -exit scripts/fill_extract.tcl > $(FILL_POWER)/top/extract.log 2>&1
	grep '^fill_extract: dss_top' $(FILL_POWER)/top/extract.log
	delta=$$(sed -n 's/^fill_power: delta \([-0-9.]*\) mW.*/\1/p' $(FILL_POWER)/site/power.log); test -n "$$delta"; \
	FILL_RUN=$(FILL_TOP_RUN) FILL_SPEF_DIR=$(FILL_POWER)/top FILL_GOAL_MW=$(call power_goal,$(FILL_TOP_CONFIG)) \
	  FILL_SITE_DELTA_MW=$$delta $(FILL_TIMER) -no_splash -no_init -threads 1 -exit scripts/fill_power.tcl \
	  > $(FILL_POWER)/top/power.log 2>&1
	grep '^fill_power:' $(FILL_POWER)/top/power.log
	grep -q '^fill_power: pass' $(FILL_POWER)/top/power.log

# FILL IN THE FLOW'S EXTRACTION
# One Metal3 wire with fill squares beside it, above it, below it, and beside and above, each
# extracted as fill, without the squares, with them grounded and with them floating. The
# router's extraction must count the fill as FILL_MODEL_EXPECT gives it, place by place.
# Sign-off's extractor, which leaves the fill out, must fail the same test.
FILL_MODEL := build/fill_model
FILL_MODEL_TECH := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
FILL_MODEL_EXPECT := beside=neither,above=ignored,below=ignored,beside_above=neither
.PHONY: fill-model fill-model-fault
fill-model:
	test -n "$(PNR_EXE)"
	python3 scripts/fill_model.py $(PNR_EXE) $(FILL_MODEL)/flow --tech $(FILL_MODEL_TECH) --rules $(FILL_RULES) \
	  --options="$(PNR_EXTRACT_PAIRS)" --expect $(FILL_MODEL_EXPECT)

fill-model-fault:
	test -n "$(FILL_TIMER)"
	mkdir -p $(FILL_MODEL)
	! python3 scripts/fill_model.py $(FILL_TIMER) $(FILL_MODEL)/signoff --tech $(FILL_MODEL_TECH) --rules $(FILL_RULES) \
	  --expect $(FILL_MODEL_EXPECT) > $(FILL_MODEL)/signoff.log 2>&1
	cat $(FILL_MODEL)/signoff.log
	grep -x 'fill_model: fill counted as ignored (.*)' $(FILL_MODEL)/signoff.log
	@echo "fill-model-fault: sign-off's extractor, which ignores the fill, failed the test"

# FILL AS GROUND
# The most that the fill can add: both levels extracted with every fill shape moved onto VSS,
# then flat timing in both modes and the fill's power on sign-off's workload with those
# parasitics. Flat timing runs without the fill too. The site's Liberty views, which the top
# view reads, keep the flow's extraction.
FILL_BOUND := build/fill_bound
.PHONY: fill-bound
fill-bound:
	test -n "$(PNR_EXE)" -a -n "$(FILL_TIMER)"
	rm -rf $(FILL_BOUND)
	mkdir -p $(FILL_BOUND)/site $(FILL_BOUND)/top
	FILL_DB=$(SITE_RESULTS)/6_final.odb FILL_RULES=$(FILL_RULES) FILL_OUT=$(FILL_BOUND)/site \
	  $(PNR_EXE) -threads 4 -exit scripts/fill_extract.tcl > $(FILL_BOUND)/site/extract.log 2>&1
	FILL_DB=$(SITE_RESULTS)/6_final.odb FILL_RULES=$(FILL_RULES) FILL_OUT=$(FILL_BOUND)/site \
	  $(PNR_EXE) -threads 4 -exit scripts/fill_ground.tcl > $(FILL_BOUND)/site/ground.log 2>&1
	FILL_DB=$(TOP_RESULTS)/6_final.odb FILL_RULES=$(FILL_RULES) FILL_OUT=$(FILL_BOUND)/top \
	  $(PNR_EXE) -threads 4 -exit scripts/fill_extract.tcl > $(FILL_BOUND)/top/extract.log 2>&1
	FILL_DB=$(TOP_RESULTS)/6_final.odb FILL_RULES=$(FILL_RULES) FILL_OUT=$(FILL_BOUND)/top \
	  $(PNR_EXE) -threads 4 -exit scripts/fill_ground.tcl > $(FILL_BOUND)/top/ground.log 2>&1
	grep -h '^fill_' $(FILL_BOUND)/site/*.log $(FILL_BOUND)/top/*.log
	python3 scripts/fill_caps.py dss_site $(FILL_BOUND)/site/without_fill.spef $(FILL_BOUND)/site/with_fill.spef \
	  $(FILL_BOUND)/site/grounded_fill.spef
	python3 scripts/fill_caps.py dss_top $(FILL_BOUND)/top/without_fill.spef $(FILL_BOUND)/top/with_fill.spef \
	  $(FILL_BOUND)/top/grounded_fill.spef
	for way in grounded without; do \
	  for level in site top; do \
	    mkdir -p $(FILL_BOUND)/$$way/$$level; \
	    cp $(FILL_BOUND)/$$level/$${way}_fill.spef $(FILL_BOUND)/$$way/$$level/6_final.spef; \
	  done; \
	  cp $(SITE_RESULTS)/6_final.v $(FILL_BOUND)/$$way/site/; \
	  cp $(TOP_RESULTS)/6_final.v $(FILL_BOUND)/$$way/top/; \
	  $(SUBMAKE) flat-timing FLAT_DIR=$(abspath $(FILL_BOUND))/$$way/flat FLAT_SITE_RESULTS=$(abspath $(FILL_BOUND))/$$way/site \
	    FLAT_TOP_RESULTS=$(abspath $(FILL_BOUND))/$$way/top > $(FILL_BOUND)/$$way/flat.log 2>&1 || exit 1; \
	  grep -E '^(setup|hold)_all |^clk_core_all_' $(FILL_BOUND)/$$way/flat/reports/flat_*.txt; \
	done
	FILL_RUN=$(FILL_SIGNOFF)/dss_site FILL_SPEF_DIR=$(FILL_BOUND)/site FILL_WITH_SPEF=grounded_fill.spef \
	  FILL_GOAL_MW=$(call power_goal,signoff/dss_site.toml) \
	  $(FILL_TIMER) -no_splash -no_init -threads 1 -exit scripts/fill_power.tcl > $(FILL_BOUND)/site/power.log 2>&1
	grep '^fill_power:' $(FILL_BOUND)/site/power.log
	delta=$$(sed -n 's/^fill_power: delta \([-0-9.]*\) mW.*/\1/p' $(FILL_BOUND)/site/power.log); test -n "$$delta"; \
	FILL_RUN=$(FILL_SIGNOFF)/dss_top FILL_SPEF_DIR=$(FILL_BOUND)/top FILL_WITH_SPEF=grounded_fill.spef \
	  FILL_GOAL_MW=$(call power_goal,signoff/dss_top.toml) FILL_SITE_DELTA_MW=$$delta \
	  $(FILL_TIMER) -no_splash -no_init -threads 1 -exit scripts/fill_power.tcl > $(FILL_BOUND)/top/power.log 2>&1
	grep '^fill_power:' $(FILL_BOUND)/top/power.log

# POWER BY SITE COPY
# Sign-off powers the site on the activity of u_site0, an outer copy, and the top counts four
# copies at that figure. Each copy is simulated here as the routed netlist inside the top's bench
# on sign-off's workload, and powered with sign-off's libraries, layout, parasitics and port loads.
# The fault run offers u_site0's VCD as u_site1's, so that u_site1's scope annotates nothing, and
# must fail.
POWER_BY_SITE := build/power_by_site
.PHONY: site-power-by-site site-power-by-site-fault
site-power-by-site:
	bash scripts/site_power.sh $(POWER_BY_SITE)

site-power-by-site-fault:
	rm -rf $(POWER_BY_SITE)/fault
	mkdir -p $(POWER_BY_SITE)/fault
	cp $(POWER_BY_SITE)/u_site0.sim.log $(POWER_BY_SITE)/fault/u_site1.sim.log
	ln -s $(abspath $(POWER_BY_SITE))/u_site0.vcd $(POWER_BY_SITE)/fault/u_site1.vcd
	! POWER_SIMULATE=0 bash scripts/site_power.sh $(POWER_BY_SITE)/fault u_site1 > $(POWER_BY_SITE)/fault/run.log 2>&1
	grep -E '^site_power: FAIL .* annotates 0\.00% of the pins' $(POWER_BY_SITE)/fault/run.log
	tail -n 1 $(POWER_BY_SITE)/fault/run.log | grep -x 'site_power_by_site: FAIL'
	@echo "site-power-by-site-fault: the wrong scope failed the run"

# SIGN-OFF
# The whole sign-off of each level on the rebuilt layout; the site first, since the top's check
# of levels reads the site's verdict.
signoff-site: site-all power-sources-site
	signoff run signoff/dss_site.toml

signoff-top: top-all power-sources-top signoff-site
	signoff run signoff/dss_top.toml

signoff: signoff-site signoff-top fill-power fill-model fill-model-fault fill-bound site-power-by-site bench-site xcheck \
  port-compare-source port-compare-long port-compare-fault mem-inputs mem-inputs-fault lock-bench-fault gds-check equiv \
  scan-flush flat-timing reference reference-bench

# Every run of the testbench on the sky130 reference netlist, at the old part's 10 ns
.PHONY: reference-bench
reference-bench: reference-sky130
	bash tests/run_reference_bench.sh build/reference/bench
