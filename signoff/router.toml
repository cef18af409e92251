# Router top sign-off

include = ["signoff/router.limits.toml", "signoff/router_power.toml"]
design = "designs/router.json"
patience = 3

[files]
synth = "build/router/synth/router.v"
def = "build/router/final/router.def"
gds = "build/router/final/router.gds"

[[mode]]
name = "func"
sdc = ["constraints/router.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/router.shift.sdc"]

# Hardened tile, from its own flow
[[macro]]
name = "router_tile"
lef = "build/router_tile/final/router_tile.lef"
gds = "build/router_tile/final/router_tile.gds"
lib = { slow = "build/router_tile/final/router_tile_SS.lib", typical = "build/router_tile/final/router_tile_TT.lib", fast = "build/router_tile/final/router_tile_FF.lib" }

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"

# Ports that no locked entry names: clocks, resets and scan in functional mode, and everything in shift
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
