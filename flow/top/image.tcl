# LAYOUT PICTURE
foreach lef $::env(TOP_IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Pins/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Misc/Instances/*" visible true
save_image -width 1600 $::env(TOP_IMAGE)

# CENTRE
# From the east edge of u_site1 to the west edge of u_site2, 100 um of each site included
if { [info exists ::env(TOP_CENTRE_IMAGE)] } {
  set block [ord::get_db_block]
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  set west [[$block findInst u_site1] getBBox]
  set east [[$block findInst u_site2] getBBox]
  save_image -area [list [expr { [$west xMax] / $dbu - 100 }] 0 [expr { [$east xMin] / $dbu + 100 }] \
    [expr { [[$block getDieArea] yMax] / $dbu }]] -width 700 $::env(TOP_CENTRE_IMAGE)
}
