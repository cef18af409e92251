# Tile routed repair for the place-and-route tool

# Repair on the extracted wires in rounds of the tool's own, which route and extract again and undo a round
# that loses; scan shift is off, as in the ECO's setup repair
# The port buffers are kept out of it: on the derivative its rounds took the buffer off col_in1_flit[64], and
# sign-off fails a port that meets logic with no buffer between.
proc repair_routed {reports setup_margin hold_margin} {
  global platform
  set port_buffers [get_cells -quiet {input* output*}]
  if {[llength $port_buffers] == 0} { error "eco: no port buffer found" }
  set_dont_touch $port_buffers
  set_case_analysis 0 [get_ports scan_en]
  repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin -all_gains \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $reports/drc.rpt]
  unset_case_analysis [get_ports scan_en]
  unset_dont_touch $port_buffers
}
