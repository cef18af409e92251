# Tile timing ECO

source flow/router_tile/setup.tcl
read_db $build/route/router_tile.odb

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
set ::clock_tree_built 1
read_sdc constraints/router_tile.func.sdc

# Time on the extracted wires
set reports $build/eco
file mkdir $reports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/routed.spef
read_spef $reports/routed.spef
puts "eco: before"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_before.rpt

# Note each cell's master and place
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair slew, setup and hold
puts "eco: repairing"
remove_fillers
global_route -start_incremental
# Repair slew, load and fanout with scan_en free as well, since sign-off times the scan_en tree in both modes
# and the flow, with scan_en held at 0, reads that tree as a constant (tile sign-off run 8). The margin keeps
# the tree's slew 10% under the limit, since sign-off reads a little more slew than the flow does.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_design
repair_timing -setup
# Free scan shift for hold repair, which then also pads the chains
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# Legalize only new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# Clear the wires of every net whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 0 && [$net getWire] eq "NULL"} {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $changed] cells new or resized, [dict size $touched] nets to route again"

# Route the changes
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $reports/drc.rpt -verbose 1

# Repair once more by the tool's routed repair, where the settings give its margins
if {[llength $eco_routed_margins]} {
  source $::env(TILE_ECO_SETTINGS)
  puts "eco: routed repair at setup and hold margins of [join $eco_routed_margins { and }] ps"
  repair_routed $reports {*}$eco_routed_margins
}

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db $reports/router_tile.odb
write_def $reports/router_tile.def
puts "eco: wrote $reports/router_tile.odb"

# Time the result
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/router_tile.spef
read_spef $reports/router_tile.spef
puts "eco: after"
report_clock_skew -digits 1
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_design_area
report_checks -path_delay max -scenes SS -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 20 -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_scan_en_free.rpt
