# Router tile sign-off, release 1.1 functional ECO

include = ["signoff/router_tile.limits.toml", "signoff/router_tile.ports.toml"]
design = "designs/router_tile_eco.json"

[files]
synth = "build/router_tile_eco/synth/router_tile.v"
def = "build/router_tile_eco/final/router_tile.def"
gds = "build/router_tile_eco/final/router_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/router_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/router_tile.shift.sdc"]

# The signed-off 1.0 tile is the start of the ECO
[frozen]
start = "build/router_tile/final/router_tile.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = []
reason = "the changed cones of the generators and draw entries are replaced, the rest of the layout stays"
