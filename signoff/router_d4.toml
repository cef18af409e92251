# Router top sign-off, derivative at D = 4

include = ["signoff/router_d4.limits.toml", "signoff/router_d4_power.toml", "signoff/router.shared.toml"]
design = "designs/router_d4.json"
# The top holds about three times the cells that one level of sign-off is sized for, so every tool gets three
# times its time-out
patience = 3

[files]
synth = "build/d4/router/synth/router.v"
def = "build/d4/router/final/router.def"
gds = "build/d4/router/final/router.gds"

# Hardened tile, from the derivative's own flow
[[macro]]
name = "router_tile"
lef = "build/d4/router_tile/final/router_tile.lef"
gds = "build/d4/router_tile/final/router_tile.gds"
lib = { slow = "build/d4/router_tile/final/router_tile_SS.lib", typical = "build/d4/router_tile/final/router_tile_TT.lib", fast = "build/d4/router_tile/final/router_tile_FF.lib" }
report = "build/signoff/router_tile_d4/report.json"
