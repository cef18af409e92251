# Tile clock tree

source flow/router_tile/setup.tcl
read_db $build/place/router_tile.odb
read_sdc constraints/router_tile.func.sdc

# Build the tree
# Clock wires are estimated on M5, whose resistance is well under the platform's clock wire value.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]

# Measure port budgets from the tree
set ::clock_tree_built 1
read_sdc constraints/router_tile.func.sdc
estimate_parasitics -placement
report_clock_skew

# Repair setup and hold
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# Report clocked timing
set reports $build/clock
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_design_area
report_checks -path_delay max -group_path_count 20 -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/hold.rpt

write_db $reports/router_tile.odb
write_def $reports/router_tile.def
