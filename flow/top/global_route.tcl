# TOPMETAL1 TRACKS
# Signals get TopMetal1 tracks two to a 7.2 um gcell. On the kit's 2.28 um pitch a wire of the
# least width and spacing (1.64 um each) leaves the next track empty, so detailed routing filled
# about 1.6 tracks a gcell where the router counted two, and over the step tables TopMetal1 is the
# only vertical layer. The floorplan keeps the kit's pitch, so that the grid's straps, the supply
# pins, stay where they were.
set block [ord::get_db_block]
odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer TopMetal1]]
make_tracks TopMetal1 -x_offset 1.8 -x_pitch 3.6 -y_offset 1.8 -y_pitch 3.6

# EDGE STRIPS
# The outer sites' side inputs that the top ties low lie on the die's edge, with no row beside
# them, so each tie sits in an edge row and its wire runs up to 750 um along the strip. A jog on
# Metal5 there joined a long Metal4 run to the tie only through Metal5, and sign-off found that
# run at an antenna ratio of 387 on u_site0's upx_rdata[8] (top-97). With Metal5 and TopMetal1
# barred in the two strips, every run there reaches its tie through the layers below it.
set die [$block getDieArea]
set west_edge [[[$block findInst u_site0] getBBox] xMin]
set east_edge [[[$block findInst u_site3] getBBox] xMax]
foreach layer_name {Metal5 TopMetal1} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] $west_edge [$die yMax]
  odb::dbObstruction_create $block $layer $east_edge [$die yMin] [$die xMax] [$die yMax]
}

# CLOCK TRUNK ON METAL5
source [file join [file dirname [info script]] clock_common.tcl]
clock_trunk_layers
source [file join [file dirname [info script]] site_diodes.tcl]
