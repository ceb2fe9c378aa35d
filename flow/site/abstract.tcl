# SITE VIEWS
# LEF of the outline and pins, and a Liberty view of one corner (CORNER) in a session of its own:
# with several corners loaded, the fast view takes the slow corner's clock-to-output.
set corner $::env(CORNER)
set stem $::env(ABSTRACT_SOURCE)
set out $::env(SITE_ABSTRACT_DIR)
file mkdir $out

read_db $::env(RESULTS_DIR)/$stem.odb
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set ::env(SITE_VIEW) 1
if { [string index $stem 0] >= 4 } {
  set ::clock_tree_built 1
}
read_sdc $::env(SITE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if { [file exists $::env(RESULTS_DIR)/$stem.spef] } {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} elseif { [string index $stem 0] >= 5 } {
  # a globally routed stage: route again with the same capacities for the wires' parasitics
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
if { [string index $stem 0] >= 4 } {
  set_propagated_clock [all_clocks]
}
# The model would count the source latency into its arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name dss_site_$corner $out/dss_site_$corner.lib
write_abstract_lef -bloat_occupied_layers $out/dss_site.lef
