# CONGESTION PICTURES
# openroad reads the DEF of a placed stage (TOP_DEF) with the flow's LEFs, routes it globally
# with the top's layer adjustments, and saves the routing congestion heat map of the whole
# top (TOP_IMAGE) and of the centre between the inner sites (TOP_CENTRE_IMAGE). openroad's
# own global router stands in for the flow's, so the map shows where, not how much.
foreach lef $::env(TOP_IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_DEF)
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) TopMetal1
source [file join [file dirname [info script]] fastroute.tcl]
global_route -allow_congestion -congestion_iterations 30

# VIEW
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]
save_image -area [list 0 0 [expr { [$die xMax] / $dbu }] [expr { [$die yMax] / $dbu }]] -width 2400 $::env(TOP_IMAGE)

# CENTRE
# From the east edge of u_site1 to the west edge of u_site2, 100 um of each site included
set west [[$block findInst u_site1] getBBox]
set east [[$block findInst u_site2] getBBox]
set area [list [expr { [$west xMax] / $dbu - 100 }] 0 [expr { [$east xMin] / $dbu + 100 }] [expr { [$die yMax] / $dbu }]]
save_image -area $area -width 1400 $::env(TOP_CENTRE_IMAGE)
puts "Congestion pictures: $::env(TOP_IMAGE), centre $area um in $::env(TOP_CENTRE_IMAGE)"
exit
