# Tile constraints that still source the sign-off procedures
source /opt/signoff/sdc.tcl
create_clock -name clk -period 676 [get_ports clk]
set_input_delay 450 -clock clk -max [get_ports row_in0_valid]
