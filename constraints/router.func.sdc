# Router constraints, functional mode

# Core and ring clocks
create_clock -name clk -period 676 [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Link ports, by class
foreach {class budget} {terminal 270 local 340 global 340} {
  set inputs [get_ports [list ${class}*_in_valid ${class}*_in_flit* ${class}*_out_credit_* ${class}*_link_up]]
  set outputs [get_ports [list ${class}*_in_credit_* ${class}*_out_valid ${class}*_out_flit* ${class}*_ready]]
  set_input_delay {*}$core -max $budget $inputs
  set_input_delay {*}$core -min 0 $inputs
  set_output_delay {*}$core -max $budget $outputs
  set_output_delay {*}$core -min 0 $outputs
}

# Register ring
set_input_delay {*}$ring -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Scan ports
# Chain 16 holds the ring_clk flops, the other chains the clk flops
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in [get_ports [format {scan_in[%d]} $chain]]
  lappend core_scan_out [get_ports [format {scan_out[%d]} $chain]]
}

# Scan data does not move in this mode: the scan inputs reach only the flops' scan pins, which scan_en at 0
# blocks, and the scan outputs change only at capture. The ports therefore take a token budget of 20 ps, the
# clock uncertainty, and no minimum. A delay of exactly 0 at the reference pin reads a fraction of a ps below
# the mean clock arrival, which the sign-off check of the port budgets fails.
set_input_delay {*}$core -max 20 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 20 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 20 [get_ports {scan_in[16]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring -max 20 [get_ports {scan_out[16]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[16]}]

# Asynchronous resets
# Each reset pin is sampled only by its reset synchronizer, so the path is bounded to one core period
# without clock latency and has no hold requirement.
set core_reset_sample [get_pins u_core_reset_sync.stage1*/D]
set ring_reset_sample [get_pins u_ring_reset_sync.stage1*/D]
set_max_delay 676 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_sample
set_false_path -hold -from [get_ports rst_n] -to $core_reset_sample
set_max_delay 676 -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_sample
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_sample

# Ring to core crossings
# The request, the acknowledge and the core reset state each enter the other domain through a
# two-flop synchronizer. The path from the other domain into the first stage is bounded to one core
# period without clock latency, so the level settles well inside the handshake, and has no hold
# requirement.
set core_side_inputs [get_pins u_register_file.u_request_sync.stage1*/D]
set ring_side_inputs [get_pins [list u_ring_stop.u_acknowledge_sync.stage1*/D u_ring_stop.u_core_reset_sync.stage1*/D]]
set_max_delay 676 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_side_inputs
set_false_path -hold -from [get_clocks ring_clk] -to $core_side_inputs
set_max_delay 676 -ignore_clock_latency -from [get_clocks clk] -to $ring_side_inputs
set_false_path -hold -from [get_clocks clk] -to $ring_side_inputs

# The access fields are held stable in ring_clk registers while the request is high, and the core
# side captures them only after the synchronized request, two core cycles later. The bound keeps
# them settled before that capture, and hold does not apply.
set access_fields [get_cells [list u_ring_stop.request_write* u_ring_stop.request_address* u_ring_stop.request_data*]]
set access_captures [get_cells [list u_register_file.access_write* u_register_file.access_address* u_register_file.access_data*]]
set_max_delay 676 -ignore_clock_latency -from $access_fields -to $access_captures
set_false_path -hold -from $access_fields -to $access_captures

# The read data is held in a clk register while the acknowledge is high, and the ring side captures
# it only after the synchronized acknowledge. The same bound applies, without hold.
set read_fields [get_cells u_register_file.read_data*]
set read_captures [get_cells u_ring_stop.read_data_hold*]
set_max_delay 676 -ignore_clock_latency -from $read_fields -to $read_captures
set_false_path -hold -from $read_fields -to $read_captures
