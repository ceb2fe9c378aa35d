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
# TopMetal1 straps over the sites continue the sites' own, which are the top's supply
# pins; Metal5 joins them in the edge rows and the centre
set site1 [$block findInst u_site1]
lassign [site_strap_lattice [$site1 getMaster]] strap_pitch strap_width power_offset ground_offset
set row_height [micron [[find_core_site $::env(PLACE_SITE)] getHeight]]
set die_height [micron [[$block getDieArea] dy]]
set site_box [$site1 getBBox]
set site_bottom [micron [$site_box yMin]]
set site_top [micron [$site_box yMax]]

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

# TOPMETAL1 OVER THE STEP TABLES
# The upright tables' supply pins run east-west on Metal4: VSS! across the whole
# table, VDD! within 38.8 um of the pin edge and VDDARRAY! beyond 45.5 um of it.
# Three pairs of the sites' strap width cross each table, 10, 90 and 170 um from its
# west edge, so that each group meets a VDD strap whichever edge carries the pins.
# They run the full height of the die and are the centre's own supply pins.
set core_west [micron [[$block getCoreArea] xMin]]
set pair_spacing [expr { abs($power_offset - $ground_offset) - $strap_width }]
set tables [lmap inst [$block getInsts] {
  expr { [[$inst getMaster] isBlock] && ![string match u_site* [$inst getName]] ? $inst : [continue] }
}]
foreach table $tables {
  set table_west [micron [[$table getBBox] xMin]]
  add_pdn_stripe -grid top -layer TopMetal1 -width $strap_width -spacing $pair_spacing -pitch 80.0 \
    -starts_with GROUND -offset [snap [expr { $table_west + 10.0 - $core_west + $strap_width / 2 }]] \
    -number_of_straps 3 -extend_to_boundary
}

add_pdn_connect -grid top -layers {Metal1 Metal4}
add_pdn_connect -grid top -layers {Metal4 Metal5}
add_pdn_connect -grid top -layers {Metal5 TopMetal1}

# STEP TABLES
# Via stacks from the tables' Metal4 supply pins up to the TopMetal1 straps above
define_pdn_grid -macro -name tables -cells {RM_IHPSG13_.*}
add_pdn_connect -grid tables -layers {Metal4 TopMetal1}
