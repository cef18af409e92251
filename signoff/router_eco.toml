# Router top sign-off, release 1.1 on the ECO tile

include = ["signoff/router.limits.toml", "signoff/router_power.toml", "signoff/router.shared.toml"]
design = "designs/router_eco.json"
patience = 3

[files]
synth = "build/router/synth/router.v"
def = "build/router_eco/final/router.def"
gds = "build/router_eco/final/router.gds"

# Hardened tile, from its ECO
[[macro]]
name = "router_tile"
lef = "build/router_tile_eco/final/router_tile.lef"
gds = "build/router_tile_eco/final/router_tile.gds"
lib = { slow = "build/router_tile_eco/final/router_tile_SS.lib", typical = "build/router_tile_eco/final/router_tile_TT.lib", fast = "build/router_tile_eco/final/router_tile_FF.lib" }
report = "build/signoff/router_tile_eco/report.json"

# The signed-off 1.0 top is the start: only the tile's views and layout change
[frozen]
start = "build/router/final/router.def"
keep = ["ports", "netlist", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "the top's own netlist and layout are those of release 1.0, and the tile changes inside its outline and pins"
