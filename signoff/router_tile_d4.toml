# Router tile sign-off, derivative at D = 4

include = ["signoff/router_tile_d4.limits.toml", "signoff/router_tile.ports.toml"]
design = "designs/router_tile_d4.json"
# The timing audit of the tile with the round-robin turns ran past its 60-minute time-out in func at SS, where the
# tile before them finished within it. With twice the time-out it took about 107 of its 120 minutes, so every tool
# gets three times its time-out
patience = 3

[files]
synth = "build/d4/router_tile/synth/router_tile.v"
def = "build/d4/router_tile/final/router_tile.def"
gds = "build/d4/router_tile/final/router_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/router_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/router_tile.shift.sdc"]
