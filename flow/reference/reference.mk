# SKY130 REFERENCE PORT
# dss_top with the sky130 wrappers at the old part's 100 MHz, the same RTL with the IHP
# wrappers for the wrapper map, and the map itself. Included by the root Makefile; usable alone
# with make -f flow/reference/reference.mk reference
REFERENCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

include $(REFERENCE_ROOT)/tools/tools.mk

REFERENCE_WORK = $(REFERENCE_ROOT)/build/reference
REFERENCE_THREADS ?= 4

# Kit-independent RTL
REFERENCE_COMMON_RTL = $(sort $(wildcard $(REFERENCE_ROOT)/rtl/common/*.v)) \
                       $(sort $(wildcard $(REFERENCE_ROOT)/rtl/site/*.v)) \
                       $(sort $(wildcard $(REFERENCE_ROOT)/rtl/top/*.v))

# SKY130
# The cells' slow corner; the SRAM has a typical view only
SKY130_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SKY130_SRAM = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SKY130_SRAM_MACRO = sky130_sram_2kbyte_1rw1r_32x512_8
SKY130_LIBS = $(SKY130_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
              $(SKY130_SRAM)/lib/$(SKY130_SRAM_MACRO)_TT_1p8V_25C.lib
SKY130_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
              $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
              $(SKY130_SRAM)/lef/$(SKY130_SRAM_MACRO).lef
# Probe and multi-supply cells, as the sky130hd platform bars them
SKY130_DONT_USE = sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow*
SKY130_RTL = $(REFERENCE_COMMON_RTL) $(sort $(wildcard $(REFERENCE_ROOT)/rtl/sky130/*.v))

# IHP
IHP_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
IHP_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IHP_SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
IHP_LIBS = $(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
           $(foreach m,$(IHP_SRAM_MACROS),$(IHP_SRAM)/lib/$(m)_slow_1p08V_125C.lib)
IHP_LEFS = $(IHP_PLATFORM)/lef/sg13g2_tech.lef $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef \
           $(foreach m,$(IHP_SRAM_MACROS),$(IHP_SRAM)/lef/$(m).lef)
# The flow's platform bars these; the clock gate is instantiated by its wrapper, so it stays
IHP_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
IHP_RTL = $(REFERENCE_COMMON_RTL) $(sort $(wildcard $(REFERENCE_ROOT)/rtl/ihp/*.v))

.PHONY: reference reference-sky130 reference-ihp reference-map

reference: reference-map

reference-sky130: $(REFERENCE_WORK)/dss_top_sky130.v
reference-ihp: $(REFERENCE_WORK)/dss_top_ihp.v

$(REFERENCE_WORK)/dss_top_sky130.v: $(SKY130_RTL) $(REFERENCE_ROOT)/sdc/reference_sky130.sdc \
                                    $(REFERENCE_ROOT)/tools/synth_reference.tcl
	mkdir -p $(REFERENCE_WORK)
	REFERENCE_THREADS=$(REFERENCE_THREADS) REFERENCE_LIBS="$(SKY130_LIBS)" REFERENCE_LEFS="$(SKY130_LEFS)" \
	REFERENCE_DONT_USE="$(SKY130_DONT_USE)" REFERENCE_RTL="$(SKY130_RTL)" \
	REFERENCE_SDC=$(REFERENCE_ROOT)/sdc/reference_sky130.sdc REFERENCE_SDC_DIR=$(REFERENCE_ROOT)/sdc \
	REFERENCE_NETLIST=$@.tmp \
	  $(SYNTH_EXE) $(REFERENCE_ROOT)/tools/synth_reference.tcl > $(REFERENCE_WORK)/synth_sky130.log 2>&1
	mv $@.tmp $@

$(REFERENCE_WORK)/dss_top_ihp.v: $(IHP_RTL) $(REFERENCE_ROOT)/sdc/dss_top.sdc \
                                 $(REFERENCE_ROOT)/tools/synth_reference.tcl
	mkdir -p $(REFERENCE_WORK)
	REFERENCE_THREADS=$(REFERENCE_THREADS) REFERENCE_LIBS="$(IHP_LIBS)" REFERENCE_LEFS="$(IHP_LEFS)" \
	REFERENCE_DONT_USE="$(IHP_DONT_USE)" REFERENCE_RTL="$(IHP_RTL)" \
	REFERENCE_SDC=$(REFERENCE_ROOT)/sdc/dss_top.sdc REFERENCE_SDC_DIR=/opt/signoff \
	REFERENCE_NETLIST=$@.tmp \
	  $(SYNTH_EXE) $(REFERENCE_ROOT)/tools/synth_reference.tcl > $(REFERENCE_WORK)/synth_ihp.log 2>&1
	mv $@.tmp $@

# WRAPPER MAP
# The committed map; it is written only when every wrapper instance of both netlists is paired
reference-map: $(REFERENCE_WORK)/dss_top_sky130.v $(REFERENCE_WORK)/dss_top_ihp.v
	python3 $(REFERENCE_ROOT)/scripts/wrapper_map.py --top dss_top \
	  --ihp $(REFERENCE_WORK)/dss_top_ihp.v --sky130 $(REFERENCE_WORK)/dss_top_sky130.v \
	  --out $(REFERENCE_ROOT)/doc/wrapper_map.csv
