source [file join [file dirname [info script]] lattice.tcl]

set block [ord::get_db_block]

# MASTERS BY QUERY
# The strip of four sites and the top centre is sized from the abstracts of the site
# and the step table (Architecture of roscoelite-dss, section First floorplan)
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
set table_width [micron [$table_master getWidth]]
set table_height [micron [$table_master getHeight]]

set core_site [find_core_site $::env(PLACE_SITE)]
set row_height [micron [$core_site getHeight]]
set place_pitch [micron [$core_site getWidth]]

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
set outer_margin [expr { ceil(($row_height + 10 * $place_pitch) / $place_pitch) * $place_pitch }]

# Top centre, about 0.80 mm: the step table with one row height of
# clearance on each side, in whole placement sites
set centre_width [expr { ceil(($table_width + 2 * $row_height) / $place_pitch) * $place_pitch }]

# Plain channels between neighbouring sites carry the straight wires between their
# facing pins: the widest, in whole placement sites, that keeps the outline within
# 7 mm2 (partition hand-off sheet, Targets), and at most 30 um
set area_limit 7.0e6
set fixed_width [expr { 2 * $outer_margin + 4 * $site_width + $centre_width }]
set channel [expr { min(30.0, ($area_limit / $die_height - $fixed_width) / 2) }]
set channel [expr { floor($channel / $place_pitch) * $place_pitch }]
set channel_least [expr { 2 * $row_height }]
if { $channel < $channel_least } {
  utl::error FLW 2 "channel of $channel um between sites is under $channel_least um"
}

set x_site0 $outer_margin
set x_site1 [expr { $x_site0 + $site_width + $channel }]
set x_centre [expr { $x_site1 + $site_width }]
set x_site2 [expr { $x_centre + $centre_width }]
set x_site3 [expr { $x_site2 + $site_width + $channel }]
set die_width [expr { $x_site3 + $site_width + $outer_margin }]

# AREA LIMIT
# The whole outline must stay within 7 mm2
set die_area_mm2 [expr { $die_width * $die_height / 1e6 }]
puts [format "Outline %.2f x %.2f um = %.3f mm2, aspect %.2f; channels %.2f um, centre %.2f um" \
  $die_width $die_height $die_area_mm2 [expr { $die_width / $die_height }] $channel $centre_width]
if { $die_width * $die_height > $area_limit } {
  utl::error FLW 3 "outline of $die_area_mm2 mm2 exceeds 7 mm2"
}

# STEP TABLES
# One N under the north row, pins down, and one FS on the south row beside the sites,
# pins up, both facing the logic between them. Stacked as a pair in the north part,
# the lower table cut the centre in two: about 330 nets between the sequencer above it
# and the bus masters, bridges and ports below had only TopMetal1 to cross it, and
# global routing overflowed there by 5,338 tracks. On the south row it is crossed only
# by the nets of the south-centre ports.
set site_top [expr { $south_height + $site_height }]
set x_table [expr { $x_centre + ($centre_width - $table_width) / 2 }]
set y_table_north [expr { $site_top - $table_height }]
set y_table_south $south_height
set logic_height [expr { $y_table_north - $y_table_south - $table_height }]
if { $logic_height <= 0 } {
  utl::error FLW 4 "the step tables leave no room for logic between them"
}
puts [format "Step tables at x %.2f um; logic between them %.2f um" $x_table $logic_height]

# Kept in ::outline for floorplan.tcl, which runs in the same session
set ::env(DIE_AREA) [list 0 0 [snap $die_width] [snap $die_height]]
set ::env(CORE_AREA) [list [snap $outer_margin] 0 [snap [expr { $die_width - $outer_margin }]] [snap $die_height]]

namespace eval ::outline {}
foreach name {site_width site_height south_height north_height die_width die_height
              x_site0 x_site1 x_site2 x_site3 x_centre centre_width channel
              x_table y_table_north y_table_south table_width} {
  set ::outline::$name [snap [set $name]]
}
