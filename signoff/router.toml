# Router top sign-off

include = ["signoff/router.limits.toml", "signoff/router_power.toml", "signoff/router.shared.toml"]
design = "designs/router.json"
patience = 3

[files]
synth = "build/router/synth/router.v"
def = "build/router/final/router.def"
gds = "build/router/final/router.gds"

# Hardened tile, from its own flow
[[macro]]
name = "router_tile"
lef = "build/router_tile/final/router_tile.lef"
gds = "build/router_tile/final/router_tile.gds"
lib = { slow = "build/router_tile/final/router_tile_SS.lib", typical = "build/router_tile/final/router_tile_TT.lib", fast = "build/router_tile/final/router_tile_FF.lib" }
