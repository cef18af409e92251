# Tile detailed route

source flow/router_tile/setup.tcl
read_db $build/groute/router_tile.odb
set ::clock_tree_built 1
read_sdc constraints/router_tile.func.sdc

# Route on M2 to M6
set reports $build/route
file mkdir $reports
puts "detailed route: routing"
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc $reports/drc.rpt -verbose 1

# Fill the rows
# Plain fillers of every threshold flavour fill each gap beside its neighbours' implant. Decap cells are left
# out, because placed after routing they can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Write before extraction, which drops the router's patches
write_db $reports/router_tile.odb
write_def $reports/router_tile.def
puts "detailed route: wrote $reports/router_tile.odb"

# Report timing on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/router_tile.spef
read_spef $reports/router_tile.spef
report_clock_skew -digits 1
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_design_area
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
