# ROUTING TRACKS
# On the cells' own grid: 0.48 um across vertical layers, 0.42 um across horizontal ones
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
# TopMetal1 tracks two to a 7.2 um gcell. On the kit's 2.28 um pitch a wire of the least width
# and spacing (1.64 um each) leaves the next track empty, so detailed routing filled about 1.6
# tracks a gcell where the router counted two. Over the step tables TopMetal1 is the only
# vertical layer, and the global route's tightest area there asked for 120% of that.
make_tracks TopMetal1 -x_offset 1.8 -x_pitch 3.6 -y_offset 1.8 -y_pitch 3.6
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
