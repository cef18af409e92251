# Tile detailed placement

source flow/router_tile/setup.tcl
read_db $build/repair/router_tile.odb
read_sdc constraints/router_tile.func.sdc

# Legalize and improve
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# Report placed timing
set reports $build/place
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

write_db $reports/router_tile.odb
write_def $reports/router_tile.def
