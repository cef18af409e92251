# Derivative top settings

# Keep the core grid 0.3 um away from the tiles
# On the 133.92 um tile an M7 strap of the east margin lies 48 nm from the edge of the tiles in column 3, and
# its via drew the margin's M6 straps to 48 nm from the tiles' M6 obstruction: 50 spacing violations at the
# first detailed route.
set tile_halo {0.3 0.3 0.3 0.3}
