ROOT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW_DIR := $(ROOT_DIR)/flow/top

include $(ROOT_DIR)/tools/tools.mk

# DESIGN
export DESIGN_NAME = dss_top
export DESIGN_NICKNAME = dss_top
export PLATFORM = ihp-sg13g2
export NUM_CORES ?= 4

export VERILOG_FILES ?= $(sort $(wildcard $(ROOT_DIR)/rtl/top/*.v)) \
                        $(sort $(wildcard $(ROOT_DIR)/rtl/common/*.v)) \
                        $(sort $(wildcard $(ROOT_DIR)/rtl/ihp/*.v))
export SDC_FILE = $(ROOT_DIR)/sdc/dss_top.sdc
# The SDC is read again after the tree, when SDC_FILE is no longer set
export TOP_SDC_FILE = $(SDC_FILE)

# HARDENED SITE AND STEP TABLES
# The four sites are one hardened partition, read from its abstract.
SITE_ABSTRACT_DIR ?= $(ROOT_DIR)/build/site/abstract
SITE_LEF ?= $(SITE_ABSTRACT_DIR)/dss_site.lef
SITE_LIB_SLOW ?= $(SITE_ABSTRACT_DIR)/dss_site_slow.lib
SITE_LIB_FAST ?= $(SITE_ABSTRACT_DIR)/dss_site_fast.lib
SITE_GDS ?= $(ROOT_DIR)/build/site/results/ihp-sg13g2/dss_site/base/6_final.gds
export SYNTH_BLACKBOXES = dss_site

TABLE_MACRO = RM_IHPSG13_1P_512x64_c2_bm_bist
# Views from the kit's SRAM folder, as the site takes them: the site's GDS carries the same macro,
# and the flow platform's copy of its GDS differs in one marker layer.
TABLE_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# The kit's pad views are not read: the top has no pad ring
export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS = $(SITE_LEF) $(TABLE_DIR)/lef/$(TABLE_MACRO).lef
export ADDITIONAL_GDS = $(SITE_GDS) $(TABLE_DIR)/gds/$(TABLE_MACRO).gds
export ADDITIONAL_SLOW_LIBS = $(SITE_LIB_SLOW) $(TABLE_DIR)/lib/$(TABLE_MACRO)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SITE_LIB_FAST) $(TABLE_DIR)/lib/$(TABLE_MACRO)_fast_1p32V_m55C.lib
# The site has no typical view; the flow times the slow and fast corners only
export ADDITIONAL_TYP_LIBS = $(TABLE_DIR)/lib/$(TABLE_MACRO)_typ_1p20V_25C.lib
export CORNERS = slow fast

# FLOORPLAN
# Outline, partitions, step tables and ports come from the project's scripts. Widths in um,
# rounded up to whole placement sites: the plain channels
# between neighbouring sites, the logic strips between u_site1 or u_site2 and the table beside
# it, and the band between the tables' pin edges.
export TOP_CHANNEL = 7.56
export TOP_STRIP = 52.8
export TOP_BAND = 105.6
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/post_floorplan.tcl
# Registers of the synchronisers stay out of the scan chains.
export TOP_SCAN_EXCLUDE = *_sync.first_q* *_sync.second_q*
export TAPCELL_TCL = $(TOP_FLOW_DIR)/rows.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pdn_join.tcl
export MAKE_TRACKS = $(TOP_FLOW_DIR)/tracks.tcl

# PLACEMENT
# The requirements' starting utilization
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 0
# Empty for the placer's own seed; a seed run sets PLACE_SEED and nothing else
PLACE_SEED ?=
export GLOBAL_PLACEMENT_ARGS = $(if $(PLACE_SEED),-random_seed $(PLACE_SEED))
# centre_region.tcl buffers the ports ahead of the centre's region
export DONT_BUFFER_PORTS = 1
# The AHB read data registers fixed above their ports, once the grid stands
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/ahb_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl
# Spare cells (spares.tcl): every centre cell within SPARE_RADIUS um of a group, SPARE_GROUPS
# groups of eight spares and two ties, SPARE_HCLK_FLOPS of their flops on hclk
export SPARE_RADIUS = 100
export SPARE_GROUPS = 23
# Function cells over all levels, the top's and four sites', counted by the floorplan check from
# the site's final DEF
export ALL_LEVELS_CELLS_MAX = 125000
export SITE_FINAL_DEF ?= $(ROOT_DIR)/build/site/results/ihp-sg13g2/dss_site/base/6_final.def
export SPARE_HCLK_FLOPS = 2

# ROUTING
# The top routes signals up to TopMetal1; TopMetal2 belongs to the chip grid.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
# The site's second antenna pass, 30% under the kit's ratios, serves the top's long edge-row nets
# into the sites' pins too.
export POST_GLOBAL_ROUTE_TCL = $(ROOT_DIR)/flow/site/antennas.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_route.tcl

# REPAIR
export SETUP_SLACK_MARGIN = 0.0
# Hold into the kit's SRAMs needed this margin
export HOLD_SLACK_MARGIN = 0.1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl

# CLOCK TREE
# cts.tcl builds the core clock's trunk to the sites and hands the tree builder the top's
# own branch and hclk. The builder may not spend skew on data paths, since the 0.7 ns
# skew budget is shared by the four sites and the trunk; the kit's fanout limit of 8 binds
# the leaves. CTS_ARGS replaces the flow's CTS_* settings.
export CTS_ARGS = -sink_clustering_size 8 -no_timing -max_skew 0.15
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts.tcl

# FINISHING
# Metal fill on Metal1 to TopMetal1, whole die, as at the site; none over the sites, which carry
# their own. The platform's config.mk sets FILL_CONFIG after this file, hence the override.
export USE_FILL = 1
override export FILL_CONFIG = $(WORK_HOME)/fill.json
export PRE_DENSITY_FILL_TCL = $(ROOT_DIR)/flow/site/fill.tcl
export POST_DENSITY_FILL_TCL = $(TOP_FLOW_DIR)/fill_check.tcl
