# CONGESTION PICTURES
# openroad reads the DEF of a placed stage (PICTURE_DEF) with the flow's LEFs, routes it globally
# with the site's layer adjustments, and saves the routing congestion heat map of the whole site
# (PICTURE_PNG) and of the gap between banks 0 and 1 (PICTURE_GAP_PNG). openroad reads a region
# adjustment differently from the router (it raised Metal2's capacity 60 times), so the region
# cuts of gap_routing.tcl are left out: the gap has the capacity that the flow gives it, Metal2
# over the cell rows shows more room than the flow leaves there, and Metal3 in the macros' pin
# halos less.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 30 -verbose

# VIEW
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]
save_image -area [list 0 0 [expr { [$die xMax] / $dbu }] [expr { [$die yMax] / $dbu }]] -width 1600 $::env(PICTURE_PNG)

# GAP BETWEEN BANKS 0 AND 1
# The upper bank row is the higher pair of 2P macros; the view takes 100 um of logic above it and
# the band below it.
set upper {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [string match *2P_512x32* [[$inst getMaster] getName]] } {
    lappend upper [list [[$inst getBBox] yMin] [$inst getBBox]]
  }
}
set upper [lrange [lsort -integer -index 0 -decreasing $upper] 0 1]
set west [lindex $upper 0 1]
set east [lindex $upper 1 1]
if { [$west xMin] > [$east xMin] } {
  lassign [list $east $west] west east
}
set area [list [expr { [$west xMax] / $dbu - 100 }] [expr { [$west yMin] / $dbu - 70 }] \
  [expr { [$east xMin] / $dbu + 100 }] [expr { [$west yMax] / $dbu + 100 }]]
save_image -area $area -width 1200 $::env(PICTURE_GAP_PNG)
puts "Congestion pictures: $::env(PICTURE_PNG), gap $area um in $::env(PICTURE_GAP_PNG)"
exit
