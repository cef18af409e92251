# Router top synthesis

# Read the slow corner, LVT cells first and the tile's view last
foreach lib $::env(ROUTER_LIBERTY) {
  read_liberty $lib
}

# Leave out the weakest drives, as the layout does
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Keep every register of the text, so the netlist pairs with the RTL by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL with the tile as a black box
puts "synthesis: reading [llength $::env(ROUTER_RTL)] files"
read_rtl -top router -blackbox router_tile {*}$::env(ROUTER_RTL)
read_sdc -read_dir /opt/signoff $::env(ROUTER_SDC)

# Build
set_thread_count 4
synthesize -effort high
write_netlist $::env(ROUTER_NETLIST)

# Report
report_results
report_cell_usage
report_worst_slack -max
report_checks -path_count 5 -format end
report_checks -path_count 1
