# Router top modes, port budgets, inserted scan and crossings, shared by the 1.0 and the ECO configuration

[[mode]]
name = "func"
sdc = ["constraints/router.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/router.shift.sdc"]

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

# Clock domain crossings between clk and ring_clk (Router plan, section Clocks, resets and modes)
[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.acknowledge", "u_ring_stop.request"]
reason = "ring access handshake: the request and its acknowledge each pass a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1"]
reason = "ring reset, asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1"]
reason = "core reset, asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2"]
reason = "the core reset state, synchronized into ring_clk so that the ring stop cancels an open access"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.read_data"]
to = ["u_ring_stop.read_data_hold"]
reason = "read data held in clk until the acknowledge, and taken in ring_clk after its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.request_write", "u_ring_stop.request_data", "u_ring_stop.request_address"]
reason = "request word held in ring_clk while the request is high, and taken in clk after its synchronizer"
