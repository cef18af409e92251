# Tile clock tree

source flow/router_tile/setup.tcl
source flow/lib/scan.tcl
read_db $build/place/router_tile.odb

# Add the fast corner
# The setup reads one corner, so the fast libraries join here and each corner gets its own scene. The fast cells
# take the same bars as the slow ones.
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
read_sdc constraints/router_tile.func.sdc

# Build the tree
# Clock wires are estimated on M5, whose resistance is well under the platform's clock wire value. The tool's
# own settings may add a skew bound.
puts "clock: building the tree"
set clock_tree_options {}
if {[info exists ::env(TILE_CLOCK_SETTINGS)]} {
  source $::env(TILE_CLOCK_SETTINGS)
}
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  {*}$clock_tree_options
set_propagated_clock [all_clocks]

# Stitch the chains again by clock leaf
# A scan link between two leaves of the tree needs hold buffers at FF, so each chain is ordered leaf by leaf.
scan_restitch_by_leaf 8 scan_in scan_out

# Move the port budgets onto the tree
set ::clock_tree_built 1
read_sdc constraints/router_tile.func.sdc
estimate_parasitics -placement

# Report the tree
set reports $build/clock
file mkdir $reports
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

# Repair setup at the slow corner
puts "clock: repairing setup"
repair_timing -setup

# Repair hold at both corners
# The 10 ps margin covers the gap between a block timed alone and timed flat in the top.
puts "clock: repairing hold"
# Free scan shift for hold repair, which then also pads the chains
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]

# Legalize
detailed_placement
check_placement -verbose

# Report clocked timing
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_design_area
report_checks -path_delay max -scenes SS -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 20 -digits 1 > $reports/hold.rpt
report_clock_latency -digits 1 > $reports/clock.rpt
report_clock_skew -digits 1 >> $reports/clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

write_db $reports/router_tile.odb
write_def $reports/router_tile.def
puts "clock: wrote $reports/router_tile.odb"
