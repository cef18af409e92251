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
# The 44 gates that the ECO swept from the old cones, as scripts/eco_cones.py lists them in its report
except = ["_37717_", "_39334_", "_40010_", "_40011_", "_40012_", "_40013_", "_40014_", "_40016_", "_40017_",
  "_40019_", "_40020_", "_40022_", "_40023_", "_40024_", "_40025_", "_40026_", "_40027_", "_40028_",
  "_40029_", "_40030_", "_40031_", "_40032_", "_40033_", "_40034_", "_40746_", "_40747_", "_40748_",
  "_40749_", "_40750_", "_40752_", "_40753_", "_40754_", "_40755_", "_40756_", "_40757_", "_40758_",
  "_40759_", "_40760_", "_40761_", "_40762_", "_40763_", "_40764_", "_40765_", "_40766_"]
reason = "the cones of the draw generators are replaced by those of the patched RTL, and the rest of the layout stays"

# Size of the ECO: the next-state logic of the two units' 16-bit generators, about 50 gates each from synthesis,
# with the buffers that repair adds, and the nets of those gates with their neighbours that the router touches
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 1000
