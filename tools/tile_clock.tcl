# Tile clock tree options for the place-and-route tool

# Bound the skew, which the tree builder otherwise spends on timing
# 25 ps keeps the port registers inside the 30 ps that sign-off allows about the mean arrival.
set clock_tree_options {-max_skew 25}
