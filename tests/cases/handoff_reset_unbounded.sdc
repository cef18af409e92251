# Router reset pins at chip level, ring reset left out

set_max_delay 628 -ignore_clock_latency -to [get_pins $router_instance/rst_n]
