# Tile routed repair for the place-and-route tool

# Repair on the extracted wires in rounds of the tool's own, which route and extract again and undo a round
# that loses; scan shift is off, as in the ECO's setup repair
proc repair_routed {reports setup_margin hold_margin} {
  global platform
  set_case_analysis 0 [get_ports scan_en]
  repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin -all_gains \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $reports/drc.rpt]
  unset_case_analysis [get_ports scan_en]
}
