# Router top sign-off, release 1.1 on the ECO tile

include = ["signoff/router.limits.toml", "signoff/router_power.toml", "signoff/router.shared.toml"]
design = "designs/router_eco.json"
# The top holds about three times the cells that one level of sign-off is sized for, so every tool gets three
# times its time-out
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

# The signed-off 1.0 top's netlist is the start
# Its DEF cannot be: it equals the 1.1 DEF byte for byte, and the check refuses a start that is the final layout
# itself. make eco-top-unchanged compares the two DEFs, which holds placement, pins, outline and wiring.
[frozen]
start = "build/router/final/router.v"
keep = ["ports", "netlist", "logic"]
reason = "the top's own netlist and layout are those of release 1.0; only the tile changes, inside its outline and pins"

# Size of the ECO at the top: the netlist stays that of release 1.0
# Nets routed again have no figure with a netlist start; make eco-top-unchanged holds the wiring byte for byte.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
