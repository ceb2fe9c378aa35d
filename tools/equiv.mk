# EQUIVALENCE
# The last netlist of each level's flow against that level's RTL. For the root Makefile to include,
# or alone: make -f tools/equiv.mk equiv-site
# The checker refuses a path through a symbolic link and inputs in its working folder, so it runs
# in the real folder behind build/, in equiv/LEVEL, with its inputs in equiv/LEVEL/in.
EQUIV_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(EQUIV_ROOT)/tools/tools.mk
SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

EQUIV_BUILD = $(realpath $(EQUIV_ROOT)/build)
EQUIV_THREADS ?= 4
# Wall budget of one job, in seconds: 61 s was the longest measured, a site netlist with a fault
EQUIV_WALL_S ?= 900
# Stages whose database has the scan chains stitched; the newest file of these is checked
EQUIV_STAGES := 3_place 4_cts 5_1_grt 5_route 6_final
# A netlist file given here is checked in place of the flow's
EQUIV_NETLIST ?=

# LIBRARIES
# Functions only, so one corner serves: the slow one, which synthesis reads
EQUIV_PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
EQUIV_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
EQUIV_CELLS := $(EQUIV_PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib
EQUIV_SITE_LIBS := $(EQUIV_CELLS) \
                   $(EQUIV_SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                   $(EQUIV_SRAM_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_TOP_LIBS := $(EQUIV_CELLS) $(EQUIV_PLATFORM_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# SOURCES
# As each level's flow reads them. The top reads the site's own module only, as a box.
EQUIV_COMMON_RTL := $(sort $(wildcard $(EQUIV_ROOT)/rtl/common/*.v)) $(sort $(wildcard $(EQUIV_ROOT)/rtl/ihp/*.v))
EQUIV_SITE_RTL := $(sort $(wildcard $(EQUIV_ROOT)/rtl/site/*.v)) $(EQUIV_COMMON_RTL)
EQUIV_TOP_RTL := $(sort $(wildcard $(EQUIV_ROOT)/rtl/top/*.v)) $(EQUIV_ROOT)/rtl/site/dss_site.v $(EQUIV_COMMON_RTL)

# LEVELS
equiv-site: EQUIV_LEVEL = site
equiv-site: EQUIV_DESIGN = dss_site
equiv-site: EQUIV_RESULTS = $(EQUIV_BUILD)/site/results/ihp-sg13g2/dss_site/base
equiv-site: EQUIV_RTL = $(EQUIV_SITE_RTL)
equiv-site: EQUIV_LIBS = $(EQUIV_SITE_LIBS)
equiv-site: EQUIV_REF_ARGS =
equiv-site: EQUIV_JOBS = function controls

equiv-top: EQUIV_LEVEL = top
equiv-top: EQUIV_DESIGN = dss_top
equiv-top: EQUIV_RESULTS = $(EQUIV_BUILD)/top/results/ihp-sg13g2/dss_top/base
equiv-top: EQUIV_RTL = $(EQUIV_TOP_RTL)
equiv-top: EQUIV_LIBS = $(EQUIV_TOP_LIBS)
equiv-top: EQUIV_REF_ARGS = --blackbox dss_site
equiv-top: EQUIV_JOBS = function

EQUIV_COMMA := ,
EQUIV_SPACE := $(subst ,, )
EQUIV_LIBERTY = [$(subst $(EQUIV_SPACE),$(EQUIV_COMMA)$(EQUIV_SPACE),$(patsubst %,'%',$(EQUIV_LIBS)))]
EQUIV_WORK = $(EQUIV_BUILD)/equiv/$(EQUIV_LEVEL)

.PHONY: equiv equiv-site equiv-top
equiv: equiv-site equiv-top

equiv-site equiv-top:
	test -n "$(EQUIV_BUILD)"
	rm -rf $(EQUIV_WORK)
	mkdir -p $(EQUIV_WORK)/in
# NETLIST
# The flow's own netlist of the newest stage, else one written from its database
	if [ -n "$(EQUIV_NETLIST)" ]; then \
	  cp $(EQUIV_NETLIST) $(EQUIV_WORK)/in/net.v; \
	  exit; \
	fi; \
	odb=$$(ls -t $(foreach stage,$(EQUIV_STAGES),$(EQUIV_RESULTS)/$(stage).odb) 2>/dev/null | head -n 1); \
	if [ -z "$$odb" ]; then \
	  echo "equiv: no placed database in $(EQUIV_RESULTS)"; \
	  exit 1; \
	fi; \
	netlist=$${odb%.odb}.v; \
	echo "equiv: $(EQUIV_DESIGN) from $$odb"; \
	if [ -f $$netlist ] && [ ! $$netlist -ot $$odb ]; then \
	  cp $$netlist $(EQUIV_WORK)/in/net.v; \
	else \
	  EQUIV_ODB=$$odb EQUIV_VERILOG=$(EQUIV_WORK)/in/net.v $(PNR_EXE) -no_init -exit $(TOOLS_DIR)/equiv_netlist.tcl; \
	fi
# A netlist synthesized before the last RTL change can differ for that reason alone
	-[ -n "$(EQUIV_NETLIST)" ] || find $(EQUIV_RTL) -newer $(EQUIV_RESULTS)/1_2_yosys.v | sed 's/^/equiv: changed after synthesis: /'
# REFERENCE
	cd $(EQUIV_WORK) && $(SYNTH_EXE) ref --top $(EQUIV_DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) $(EQUIV_REF_ARGS) \
	  --threads $(EQUIV_THREADS) --findings in/ref.found -o in/ref.v $(EQUIV_RTL)
# CHECK
# Only exit 0 is a pass: a difference can also end with no answer
	cd $(EQUIV_WORK) && for job in $(EQUIV_JOBS); do \
	  sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	    $(TOOLS_DIR)/equiv_$(EQUIV_LEVEL)_$$job.yaml > $$job.yaml; \
	  $(EQUIV_RUN) $$job.yaml || { echo "equiv: $(EQUIV_DESIGN) $$job FAIL"; exit 1; }; \
	  echo "equiv: $(EQUIV_DESIGN) $$job PASS"; \
	done

# MUTANTS OF THE SITE
# A copy of the site RTL with one mutant patched in (EQUIV_MUTANT names a patch of tests/mutants)
# as the reference, against the site netlist, with site_id and site_outer held at one site's ties
# as dss_top holds them. A pass shows that the mutant changes no output of that site.
EQUIV_MUTANT ?=
EQUIV_SITE_ID ?= 0
EQUIV_SITE_OUTER ?= 1
EQUIV_MUTANT_WORK = $(EQUIV_BUILD)/equiv/mutant_$(EQUIV_MUTANT)_$(EQUIV_SITE_ID)
EQUIV_MUTANT_RTL = $(EQUIV_MUTANT_WORK)/rtl

.PHONY: equiv-mutant
equiv-mutant:
	test -n "$(EQUIV_BUILD)"
	test -n "$(EQUIV_MUTANT)"
	rm -rf $(EQUIV_MUTANT_WORK)
	mkdir -p $(EQUIV_MUTANT_WORK)/in
	cp -r $(EQUIV_ROOT)/rtl $(EQUIV_MUTANT_RTL)
	patch -d $(EQUIV_MUTANT_WORK) -p1 --forward --batch < $(EQUIV_ROOT)/tests/mutants/$(EQUIV_MUTANT).patch
	if [ -n "$(EQUIV_NETLIST)" ]; then \
	  cp $(EQUIV_NETLIST) $(EQUIV_MUTANT_WORK)/in/net.v; \
	else \
	  odb=$$(ls -t $(foreach stage,$(EQUIV_STAGES),$(EQUIV_BUILD)/site/results/ihp-sg13g2/dss_site/base/$(stage).odb) 2>/dev/null | head -n 1); \
	  [ -n "$$odb" ] || { echo "equiv: no placed site database"; exit 1; }; \
	  EQUIV_ODB=$$odb EQUIV_VERILOG=$(EQUIV_MUTANT_WORK)/in/net.v $(PNR_EXE) -no_init -exit $(TOOLS_DIR)/equiv_netlist.tcl; \
	fi
	cd $(EQUIV_MUTANT_WORK) && $(SYNTH_EXE) ref --top dss_site $(addprefix --lib ,$(EQUIV_SITE_LIBS)) \
	  --threads $(EQUIV_THREADS) --findings in/ref.found -o in/ref.v \
	  $$(ls $(EQUIV_MUTANT_RTL)/site/*.v $(EQUIV_MUTANT_RTL)/common/*.v $(EQUIV_MUTANT_RTL)/ihp/*.v)
	cd $(EQUIV_MUTANT_WORK) && sed -e "s|@LIBERTY@|$(subst $(EQUIV_SPACE),$(EQUIV_COMMA)$(EQUIV_SPACE),[$(patsubst %,'%',$(EQUIV_SITE_LIBS))])|" \
	  -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	  -e 's|@ID0@|$(shell echo $$(( $(EQUIV_SITE_ID) % 2 )))|' -e 's|@ID1@|$(shell echo $$(( $(EQUIV_SITE_ID) / 2 )))|' \
	  -e 's|@OUTER@|$(EQUIV_SITE_OUTER)|' $(TOOLS_DIR)/equiv_site_mutant.yaml > mutant.yaml
	cd $(EQUIV_MUTANT_WORK) && $(EQUIV_RUN) mutant.yaml || { echo "equiv: mutant $(EQUIV_MUTANT) at site $(EQUIV_SITE_ID) not shown equivalent"; exit 1; }
	@echo "equiv: mutant $(EQUIV_MUTANT) at site $(EQUIV_SITE_ID) changes no output"
