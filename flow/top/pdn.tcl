source [file join [file dirname [info script]] lattice.tcl]

set block [ord::get_db_block]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STRAPS OF THE SITES
# TopMetal1 straps continue those of the sites on the same pitch and offset and are
# the top's supply pins; Metal5 joins them in the edge rows and the centre
# (Architecture of roscoelite-dss, section Layers and power)
set site1 [$block findInst u_site1]
lassign [site_strap_lattice [$site1 getMaster]] strap_pitch strap_width power_offset ground_offset
set row_height [micron [[find_core_site $::env(PLACE_SITE)] getHeight]]
set die_height [micron [[$block getDieArea] dy]]
set site_box [$site1 getBBox]
set site_west [micron [$site_box xMax]]
set site_bottom [micron [$site_box yMin]]
set site_top [micron [$site_box yMax]]
set centre_east [micron [[[$block findInst u_site2] getBBox] xMin]]

# CORE GRID
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal1 -starts_with POWER

# Cell rails, as wide as the cells' own supply pins
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins

# Metal4 straps tie the rails to the Metal5 straps wherever the sites leave room, each
# net every 40 placement sites (about 6% of the Metal4 tracks). rows.tcl drops row
# pieces narrower than this pitch.
set place_pitch [micron [[find_core_site $::env(PLACE_SITE)] getWidth]]
add_pdn_stripe -grid top -layer Metal4 -width 0.6 -pitch [expr { 40 * $place_pitch }] \
  -offset [expr { 20 * $place_pitch }]

# One pair of Metal5 straps in each edge row, in the row along the sites' edges,
# which rows.tcl leaves empty over the sites. pdn_join.tcl joins the sites' straps
# to them.
set edge_width 1.0
set edge_spacing 1.0
set edge_margin [expr { ($row_height - 2 * $edge_width - $edge_spacing) / 2 }]
foreach low [list [expr { $site_bottom - $row_height }] $site_top] {
  add_pdn_stripe -grid top -layer Metal5 -width $edge_width -spacing $edge_spacing \
    -pitch $die_height -offset [snap [expr { $low + $edge_margin + $edge_width / 2 }]] -extend_to_boundary
}

# A pair every eight rows across the centre; the sites block Metal5 elsewhere
add_pdn_stripe -grid top -layer Metal5 -width 1.8 -spacing 1.8 \
  -pitch [expr { 8 * $row_height }] -offset [expr { 6 * $row_height }]

# TopMetal1 across the centre, the pairs of the west site's straps continued east on
# their pitch, clear of both sites. Offsets count from the core's edge to a strap's
# centre line.
set core_west [micron [[$block getCoreArea] xMin]]
if { $power_offset < $ground_offset } {
  lassign [list POWER $power_offset $ground_offset] first first_offset second_offset
} else {
  lassign [list GROUND $ground_offset $power_offset] first first_offset second_offset
}
set pair_spacing [expr { $second_offset - $first_offset - $strap_width }]
set pair_width [expr { 2 * $strap_width + $pair_spacing }]
set pairs {}
for { set x [expr { [micron [$site_box xMin]] + $first_offset }] } { $x + $pair_width < $centre_east } { set x [expr { $x + $strap_pitch }] } {
  if { $x > $site_west } {
    lappend pairs $x
  }
}
if { ![llength $pairs] } {
  utl::error FLW 31 "no TopMetal1 strap of the site lattice falls in the centre"
}
add_pdn_stripe -grid top -layer TopMetal1 -width $strap_width -pitch $strap_pitch -spacing $pair_spacing \
  -starts_with $first -offset [snap [expr { [lindex $pairs 0] - $core_west + $strap_width / 2 }]] \
  -number_of_straps [llength $pairs] -extend_to_boundary

add_pdn_connect -grid top -layers {Metal1 Metal4}
add_pdn_connect -grid top -layers {Metal4 Metal5}
add_pdn_connect -grid top -layers {Metal5 TopMetal1}

# STEP TABLES
# Their supply pins run upright on Metal4: Metal5 straps cross them and meet TopMetal1.
# The grid spans the clearance beside each table up to the sites, which holds no row.
set table [lindex [lsort [lmap inst [$block getInsts] {
  expr { [[$inst getMaster] isBlock] && ![string match u_site* [$inst getName]] ? [$inst getName] : [continue] }
}]] 0]
set clearance [micron [expr { [[[$block findInst $table] getBBox] xMin] - [$site_box xMax] }]]
define_pdn_grid -macro -name tables -cells {RM_IHPSG13_.*} -grid_over_boundary -halo [list $clearance 0 $clearance 0]
add_pdn_stripe -grid tables -layer Metal5 -width 1.8 -spacing 1.8 \
  -pitch [expr { 10 * $row_height }] -offset [expr { 2 * $row_height }]
add_pdn_connect -grid tables -layers {Metal4 Metal5}
add_pdn_connect -grid tables -layers {Metal5 TopMetal1}
