# Router tile, scan shift mode

source /opt/signoff/sdc.tcl
set_units -time ps -capacitance fF

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold scan shift on
# Shift mode holds scan_en at 1, so every flop loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# Every port at the shift budget
set inputs [get_ports {
  row_in* row_credit_in* congestion_in* port_enable rst_n tile_index*
  cfg_table_write cfg_table_index* cfg_table_entry* cfg_read_unit cfg_read_index*
  cfg_own_group* cfg_own_router* cfg_route_mode*
  col_in* col_credit_in*
  link*_in_valid link*_in_flit* link*_out_credit_valid link*_out_credit_vc* link*_link_up
  scan_in*
}]
set outputs [all_outputs]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs

# The top drives the spine pins from spine registers in shift mode too, at over 20 ps at FF.
set_input_delay {*}$outside -min 20 [get_ports {
  row_in* row_credit_in* col_in* col_credit_in* congestion_in* port_enable rst_n
  cfg_table_write cfg_table_index* cfg_table_entry* cfg_read_unit cfg_read_index*
  cfg_own_group* cfg_own_router* cfg_route_mode*
}]
# The top reaches each link pin through a port buffer and a margin wire in shift mode too, about 17 ps at FF on
# the shortest (as in the functional constraints).
set_input_delay {*}$outside -min 15 [get_ports {
  link*_in_valid link*_in_flit* link*_out_credit_valid link*_out_credit_vc* link*_link_up
}]
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs
