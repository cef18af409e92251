# Tile constraints naming a port that the tile lacks
create_clock -name clk -period 676 [get_ports clk]
set_input_delay 450 -clock clk -max [get_ports row_in9_valid]
