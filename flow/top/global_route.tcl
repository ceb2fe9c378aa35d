# TOPMETAL1 TRACKS
# Signals get TopMetal1 tracks two to a 7.2 um gcell. On the kit's 2.28 um pitch a wire of the
# least width and spacing (1.64 um each) leaves the next track empty, so detailed routing filled
# about 1.6 tracks a gcell where the router counted two, and over the step tables TopMetal1 is the
# only vertical layer. The floorplan keeps the kit's pitch, so that the grid's straps, the supply
# pins, stay where they were.
set block [ord::get_db_block]
odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer TopMetal1]]
make_tracks TopMetal1 -x_offset 1.8 -x_pitch 3.6 -y_offset 1.8 -y_pitch 3.6

# CLOCK TRUNK ON METAL5
source [file join [file dirname [info script]] clock_common.tcl]
clock_trunk_layers
source [file join [file dirname [info script]] site_diodes.tcl]
