# Router tile, functional mode

source /opt/signoff/sdc.tcl
set_units -time ps -capacitance fF

# Core clock
create_clock -name clk -period 676 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold scan shift off
# Functional mode holds scan_en at 0, so the scan data inputs of the flops and the test enables of the clock
# gates carry no functional paths.
set_case_analysis 0 [get_ports scan_en]

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# Spine edge, row buses and configuration
set spine_inputs [get_ports {
  row_in* row_credit_in* congestion_in* port_enable rst_n
  cfg_table_write cfg_table_index* cfg_table_entry* cfg_read_unit cfg_read_index*
  cfg_own_group* cfg_own_router* cfg_route_mode*
}]
set spine_outputs [get_ports {
  row_out* row_credit_out* occupancy_out* cfg_table_rdata* count_* scan_out*
}]
set_input_delay {*}$outside -max 450 $spine_inputs
# The top drives these pins from spine registers, whose clock-to-output at FF is over 20 ps.
set_input_delay {*}$outside -min 20 $spine_inputs
set_output_delay {*}$outside -max 450 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Scan inputs and the tile number
# A chain's first flop takes its scan input from the top's scan port or from another tile chain, and the tile
# number comes from tie cells, with no spine register between, so these inputs keep a minimum of 0. Repair then
# pads their first links.
set_input_delay {*}$outside -max 450 [get_ports {scan_in* tile_index*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* tile_index*}]

# Spine edge, column channels
set column_inputs [get_ports {col_in* col_credit_in*}]
set column_outputs [get_ports {col_out* col_credit_out*}]
set_input_delay {*}$outside -max 300 $column_inputs
set_input_delay {*}$outside -min 20 $column_inputs
set_output_delay {*}$outside -max 300 $column_outputs
set_output_delay {*}$outside -min 0 $column_outputs

# Outer edge, links
set link_inputs [get_ports {link*_in_valid link*_in_flit* link*_out_credit_valid link*_out_credit_vc* link*_link_up}]
set link_outputs [get_ports {link*_in_credit_valid link*_in_credit_vc* link*_out_valid link*_out_flit* link*_ready}]
set_input_delay {*}$outside -max 450 $link_inputs
# The top drives the link pins from its port buffers over the margin wires, whose delay at FF is about 17 ps
# on the shortest link input (global0_in_flit[70] into tile 0, in the layout of the top's sign-off run 5).
# With a minimum of 0 the tile padded each link input with up to three hold buffers (about 96 ps at SS),
# which flat timing read as a 3.3 ps setup miss on the global4 inputs into tile 7.
set_input_delay {*}$outside -min 15 $link_inputs
set_output_delay {*}$outside -max 450 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs
