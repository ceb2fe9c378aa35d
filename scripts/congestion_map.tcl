# CONGESTION MAP
# openroad routes the DEF of a stage (CONGESTION_DEF) with the site's layer adjustments and writes
# its routing congestion heat map, one line a gcell (CONGESTION_CSV). As for the pictures, the
# region cuts of gap_routing.tcl are left out.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CONGESTION_DEF)
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 30
gui::dump_heatmap Routing $::env(CONGESTION_CSV)
puts "Congestion map: $::env(CONGESTION_CSV)"
exit
