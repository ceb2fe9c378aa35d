# DESIGN
SITE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SITE_HOOKS := $(SITE_ROOT)/flow/site
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME = dss_site
export DESIGN_NICKNAME = dss_site
export PLATFORM = ihp-sg13g2
export VERILOG_FILES ?= $(sort $(wildcard $(SITE_ROOT)/rtl/site/*.v)) \
                        $(sort $(wildcard $(SITE_ROOT)/rtl/common/*.v)) \
                        $(sort $(wildcard $(SITE_ROOT)/rtl/ihp/*.v))
export SDC_FILE = $(SITE_ROOT)/sdc/dss_site.sdc
# The SDC again after the clock tree, under a name that the flow does not unset
export SITE_SDC = $(SDC_FILE)
export NUM_CORES ?= 4

# MACROS
SITE_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SITE_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SITE_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SITE_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SITE_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SITE_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# CORNERS
# Setup and hold at slow, hold at fast; every stage repairs both.
export CORNERS = slow fast

# FLOORPLAN
# Outline, macros and pin sides come from the hooks, which size everything from the macro abstracts.
export PRE_FLOORPLAN_TCL = $(SITE_HOOKS)/outline.tcl
export MACRO_PLACEMENT_TCL = $(SITE_HOOKS)/macros.tcl
# Halos are the macro hook's own blockages, sized side by side.
export MACRO_PLACE_HALO = 0 0
export POST_FLOORPLAN_TCL = $(SITE_HOOKS)/scan_swap.tcl
# Registers of the synchroniser wrappers stay out of the scan chains.
export SITE_SCAN_EXCLUDE = *sync*.first_q* *sync*.second_q*
export PRE_IO_PLACEMENT_TCL = $(SITE_HOOKS)/pins.tcl
export PDN_TCL = $(SITE_HOOKS)/pdn.tcl
# Supply currents that size the grid, in mW at 1.2 V and 125 MHz. Logic: estimate for 24,000 cells.
# SRAMs: one access a cycle at the typical Liberty's energy (42.3 pJ a bank write, 80.0 pJ a
# waveform access).
export SITE_LOGIC_MW = 40
export SITE_SRAM_MW_RM_IHPSG13_2P_512x32_c2_bm_bist = 5.3
export SITE_SRAM_MW_RM_IHPSG13_1P_512x64_c2_bm_bist = 10.0
export MAKE_TRACKS = $(SITE_HOOKS)/tracks.tcl
export FASTROUTE_TCL = $(SITE_HOOKS)/routing.tcl
# Margins of the floorplan, in um: the gap between the banks
# of a row, the band between the bank rows, and the height of the logic part above the bank block.
# The first global route counted 225 nets across the upper bank row, against 125 Metal2 and 125
# Metal4 tracks in a 60 um gap. A 90 um gap has 1.5 x 250 = 375 tracks, so those nets take 60%.
# The band gives up the 20 um: at 40 um it still holds the lower banks' write and read registers
# and their hold buffers (about 16,000 um2 on 1371 x 40 um), and the site's height drops by as
# much as its width grows, so the top's outline stays near 6.99 mm2.
export SITE_BANK_GAP = 90
export SITE_BAND = 40
export SITE_LOGIC_HEIGHT = 530

# PLACEMENT
export PLACE_DENSITY = 0.70
# The placer's own route estimate aims at 90% of the capacity, not 100%: at 100% the global
# route ended a track over in the compare array or at the corridor's mouth.
# PLACE_SEED draws another placement (make site-all PLACE_SEED=4); empty keeps the default draw.
PLACE_SEED ?=
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9 $(if $(PLACE_SEED),-random_seed $(PLACE_SEED))
# SRAM read registers fixed at the DOUT pins, and the band fenced, before the first global placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(SITE_HOOKS)/read_registers.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SITE_HOOKS)/scan_stitch.tcl
# Sites kept free on each side of the aligner's shifter cells in global placement
export PRE_GLOBAL_PLACE_TCL = $(SITE_HOOKS)/shifter.tcl
export SHIFTER_PADDING = 2
# Spare cells after the chains, before the tree: every logic cell within SPARE_RADIUS um of a
# group, SPARE_GROUPS groups of eight spares and two ties
export POST_GLOBAL_PLACE_TCL = $(SITE_HOOKS)/spares.tcl
export SPARE_RADIUS = 100
export SPARE_GROUPS = 42
# Function cells of the layout at most, held by the floorplan check
export FUNCTION_CELLS_MAX = 28600

# CLOCK TREE AND REPAIR
# No useful skew: the tree is built without
# looking at the data paths, so the macros' clock pins are balanced with their registers, and its
# skew is bounded at 0.15 ns, about a fifth of the 0.7 ns that the chip's four sites and trunks
# share. Left to time the paths, the builder clocked the SRAMs 0.74 ns before their registers
# (0.84 ns of spread, 25 levels). The leaves drive 8 pins at most, IHP's fanout limit. No buffer
# distance is given: the builder buffers long clock wires itself, and a forced one made the tree
# deep. CTS_ARGS replaces the flow's CTS_* settings, so the cluster size is repeated.
export CTS_ARGS = -sink_clustering_size 8 -no_timing -max_skew 0.15
# The band's placement fence is lifted before the tree (cts.tcl)
export PRE_CTS_TCL = $(SITE_HOOKS)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SITE_HOOKS)/post_cts.tcl
# Hold into the SRAMs needs a margin at the fast corner.
export HOLD_SLACK_MARGIN = 0.1
# The repairs after the tree and after global routing time the slow corner on scaled wire values
# (parasitics.tcl).

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Metal2 and Metal3 capacity by region, set once the macros are placed
export PRE_GLOBAL_ROUTE_TCL = $(SITE_HOOKS)/gap_routing.tcl
export POST_GLOBAL_ROUTE_TCL = $(SITE_HOOKS)/antennas.tcl

# FINISHING
# Fill cells only: the kit's decap cells break its rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# Metal fill on Metal1 to TopMetal1, whole die, from rules that site-finish writes into the build
# folder. The platform's config.mk sets FILL_CONFIG after this file, hence the override.
export USE_FILL = 1
override export FILL_CONFIG = $(WORK_HOME)/fill.json
export PRE_DENSITY_FILL_TCL = $(SITE_HOOKS)/fill.tcl
