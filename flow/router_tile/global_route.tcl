# Tile global route

source flow/router_tile/setup.tcl
read_db $build/clock/router_tile.odb

# Add the fast corner
set slow [lmap library [get_libs *] {get_name $library}]
set fast {}
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    lappend fast [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_$release.lib*]
  }
}
read_liberty $fast
set_dont_use [lsort -unique [lmap cell [get_lib_cells -filter "dont_use == 1" */*] {get_name $cell}]]
define_scene SS -liberty $slow
define_scene FF -liberty $fast

# Read the constraints behind the tree
set ::clock_tree_built 1
read_sdc constraints/router_tile.func.sdc

# Route on M2 to M6
# M1 keeps the rails and the cell pins. A quarter of each layer is held back for the detailed router.
set reports $build/groute
file mkdir $reports
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
puts "global route: routing"
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Report timing on the routes
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

# Repair on the routes
puts "global route: repairing"
global_route -start_incremental
# Slew, load and fanout with scan_en free as well, which times the scan_en tree
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_design
repair_timing -setup
# Free scan shift for hold repair, which then also pads the chains
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# Report the routed timing
estimate_parasitics -global_routing
report_clock_skew -digits 1
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_design_area
report_checks -path_delay max -scenes SS -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 20 -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

write_guides $reports/router_tile.guide
write_db $reports/router_tile.odb
write_def $reports/router_tile.def
puts "global route: wrote $reports/router_tile.odb"
