# Router tile sign-off, derivative at D = 4

include = ["signoff/router_tile_d4.limits.toml", "signoff/router_tile_d4.ports.toml", "signoff/router_tile.ports.toml"]
design = "designs/router_tile_d4.json"

[files]
synth = "build/d4/router_tile/synth/router_tile.v"
def = "build/d4/router_tile/final/router_tile.def"
gds = "build/d4/router_tile/final/router_tile.gds"

# The link inputs' budgets of the derivative (d4/tile.tcl, which the flow reads, gives their derivation)
[[mode]]
name = "func"
sdc = ["constraints/router_tile.func.sdc"]
vars = { link_input_min_ps = "-15", link_input_max_ps = "400" }

[[mode]]
name = "shift"
sdc = ["constraints/router_tile.shift.sdc"]
vars = { link_input_min_ps = "-15", link_input_max_ps = "400" }
