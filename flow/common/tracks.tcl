# ROUTING TRACKS
# The platform's Metal1 to Metal5 tracks miss the cells' 0.48 x 0.42 um pin grid, so every
# thin layer gets that grid in both directions.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
