# Router tile sign-off

include = ["signoff/router_tile.limits.toml", "signoff/router_tile.ports.toml"]
design = "designs/router_tile.json"

[files]
synth = "build/router_tile/synth/router_tile.v"
def = "build/router_tile/final/router_tile.def"
gds = "build/router_tile/final/router_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/router_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/router_tile.shift.sdc"]
