# Router tile link budgets of the derivative at D = 4, ahead of the shared budgets, whose first matching entry binds
# The top clocks the derivative's tiles 34 to 45 ps at SS and 24 to 35 ps at FF after its own registers, so its
# link ports reach the tile's pins at -12 to -33 ps at FF and about 370 ps at SS after the tile's own reference;
# the tile takes -15 and 400 ps (the derivation is in d4/tile.tcl).

[[timing.port]]
name = "link*"
modes = ["func"]
input_ns = [-0.015, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "link*"
modes = ["shift"]
input_ns = [-0.015, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
