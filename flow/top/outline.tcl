source [file join [file dirname [info script]] lattice.tcl]

set block [ord::get_db_block]

# MASTERS BY QUERY
# The strip of four sites and the top centre is sized from the abstracts of the site
# and the step table
set site_master [[$block findInst u_site0] getMaster]
set table_master ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [$master getName] ne [$site_master getName] } {
    set table_master $master
  }
}
if { $table_master eq "" } {
  utl::error FLW 1 "no step-table macro found in the netlist"
}

set site_width [micron [$site_master getWidth]]
set site_height [micron [$site_master getHeight]]

# The tables stand upright (R90 and MXR90), so a table's width is its drawn height
set table_width [micron [$table_master getHeight]]
set table_height [micron [$table_master getWidth]]

set core_site [find_core_site $::env(PLACE_SITE)]
set row_height [micron [$core_site getHeight]]
set place_pitch [micron [$core_site getWidth]]

proc whole_sites { um } {
  return [expr { ceil($um / $::outline_pitch - 1e-6) * $::outline_pitch }]
}
set ::outline_pitch $place_pitch

# EDGE ROWS
# About 12 um north and 15 um south, in whole rows
set north_rows 3
set south_rows 4
set north_height [expr { $north_rows * $row_height }]
set south_height [expr { $south_rows * $row_height }]

# Sites stand on the south row, in a whole number of rows
set site_rows [expr { int(ceil($site_height / $row_height - 1e-6)) }]
set die_height [expr { $south_height + $site_rows * $row_height + $north_height }]

# Beyond the outer sites, a row height of halo and ten placement sites of routing
# reach the ties of their unused upx inputs. The margins lie outside the core, so
# they hold no rows and no grid.
set outer_margin [whole_sites [expr { $row_height + 10 * $place_pitch }]]

# Plain channels between neighbouring sites carry only the straight Metal3 wires
# between facing dnx/upx and dn/up pins, which stand at the same heights
set channel [whole_sites $::env(TOP_CHANNEL)]

# TOP CENTRE
# West to east: a logic strip facing u_site1, the west table with its pins east,
# the band between the tables' pin edges, the east table with its pins west, and
# a logic strip facing u_site2. Both tables hang from the sites' north edge; the
# full width of the centre below them holds the AHB slave and the bridges.
set strip [whole_sites $::env(TOP_STRIP)]
set band [whole_sites $::env(TOP_BAND)]
set centre_width [whole_sites [expr { 2 * $strip + 2 * $table_width + $band }]]

set x_site0 $outer_margin
set x_site1 [expr { $x_site0 + $site_width + $channel }]
set x_centre [expr { $x_site1 + $site_width }]
set x_site2 [expr { $x_centre + $centre_width }]
set x_site3 [expr { $x_site2 + $site_width + $channel }]
set die_width [expr { $x_site3 + $site_width + $outer_margin }]

# AREA LIMIT
# The whole outline must stay within 7 mm2
set die_area_mm2 [expr { $die_width * $die_height / 1e6 }]
puts [format "Outline %.2f x %.2f um = %.4f mm2, aspect %.2f; channels %.2f um, centre %.2f um" \
  $die_width $die_height $die_area_mm2 [expr { $die_width / $die_height }] $channel $centre_width]
if { $die_width * $die_height > 7.0e6 } {
  utl::error FLW 3 "outline of $die_area_mm2 mm2 exceeds 7 mm2"
}

# STEP TABLES
set y_table [expr { $south_height + floor(($site_height - $table_height) / 2 / $row_height) * $row_height }]
set x_table_west [expr { $x_centre + $strip }]
set x_table_east [expr { $x_table_west + $table_width + $band }]
puts [format "Step tables at x %.2f and %.2f um, y %.2f um; logic %.2f um below and %.2f um above them" \
  $x_table_west $x_table_east $y_table [expr { $y_table - $south_height }] \
  [expr { $south_height + $site_height - $y_table - $table_height }]]

# Kept in ::outline for floorplan.tcl, which runs in the same session
set ::env(DIE_AREA) [list 0 0 [snap $die_width] [snap $die_height]]
set ::env(CORE_AREA) [list [snap $outer_margin] 0 [snap [expr { $die_width - $outer_margin }]] [snap $die_height]]

namespace eval ::outline {}
foreach name {site_width site_height south_height north_height die_width die_height
              x_site0 x_site1 x_site2 x_site3 x_centre centre_width channel strip band
              x_table_west x_table_east y_table table_width table_height} {
  set ::outline::$name [snap [set $name]]
}
