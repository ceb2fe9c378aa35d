# REFERENCE NETLIST OF DSS_TOP
# One kit a run; flow/reference/reference.mk names the kit's files in the environment.
set_thread_count $::env(REFERENCE_THREADS)

# LIBRARIES
# Cells first, since the first Liberty sets the units; the macros last
foreach lib $::env(REFERENCE_LIBS) {
  read_liberty $lib
}
set_dont_use -quiet $::env(REFERENCE_DONT_USE)

# Without the layers the estimate falls back to the library's wire load model
foreach lef $::env(REFERENCE_LEFS) {
  read_lef $lef
}

# DESIGN
read_rtl -top dss_top $::env(REFERENCE_RTL)

# The sites and the three wrappers stay modules, so that every wrapper instance keeps its
# path and can be paired between the two kits' netlists
set_keep_hierarchy -ports dss_site mem_2p_512x32 mem_1p_512x64 dss_cg
set_reset_inputs rst_n
set_design_rules -same_polarity

# CONSTRAINTS
# The IHP constraints source the port-budget helper of the sign-off installation
read_sdc -read_dir $::env(REFERENCE_SDC_DIR) $::env(REFERENCE_SDC)

# LAYOUT ESTIMATE
# Register-to-register paths are built as if 3% longer. Each site is built once against its own
# estimate, and the timing of the whole, with the four sites' cells in one rough placement, takes
# up to 0.4 ns more from their paths. The constraints stay as they are.
set_layout_estimate -figures {derate 0.03}

# BUILD
synthesize -effort high
report_results
report_cell_usage
report_estimate -path_count 5
write_netlist $::env(REFERENCE_NETLIST)
