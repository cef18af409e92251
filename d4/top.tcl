# Derivative top settings

# Keep the core grid 0.3 um away from the tiles
# On a 133.92 um tile an M7 strap of the east margin lay 48 nm from the edge of the tiles in column 3, and
# its via drew the margin's M6 straps to 48 nm from the tiles' M6 obstruction: 50 spacing violations at the
# first detailed route.
set tile_halo {0.3 0.3 0.3 0.3}

# Extract the final layout as sign-off does
set final_extractor openroad

# Delay a tile's clock only where its inputs have 21 ps of hold to give
# The delay buffer takes about 16 ps of hold at FF from every input of the tile. On the derivative the link
# inputs of tiles 5 to 7 had 5 to 6 ps, and after the delay the final report read -0.8 ps of hold into u_tile7
# from local6_in_flit[4], behind four hold buffers of the top and three of the tile.
set skew_hold_floor 21.0

# Repair in the ECO's rounds at 8 ps of setup and 5 ps of hold, and go on until 5 and 3 ps are reached
# On the same layouts the ECO's extraction read the worst setup from 1.7 ps below to 4.4 ps above sign-off's
# parasitics and hold up to 2.9 ps above, so that a round that stops at 0 left sign-off negative.
set round_margins {8 5}
set round_stop {5 3}
