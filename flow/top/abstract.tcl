# TOP VIEWS FOR THE CHIP
# LEF of the outline and pins, and a Liberty view of one corner (CORNER) in a session of its
# own, as the site's are written (flow/site/abstract.tcl): with several corners loaded, the fast
# view would take the slow corner's clock-to-output.
set corner $::env(CORNER)
set out $::env(HANDOFF_DIR)
file mkdir $out

read_db $::env(RESULTS_DIR)/6_final.odb
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
# The model would count the source latency into its arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name dss_top_$corner $out/dss_top_$corner.lib
write_abstract_lef -bloat_occupied_layers $out/dss_top.lef
