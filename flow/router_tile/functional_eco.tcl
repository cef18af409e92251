# Tile functional ECO

source flow/router_tile/setup.tcl
read_db $::env(ECO_START_DB)
set reports $build/eco
file mkdir $reports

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

# Note each signed-off cell's master and place
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Replace the changed cones
remove_fillers
global_route -start_incremental
source $reports/edits.tcl
puts "eco: [llength $eco_added] cells added by the patch"

# Put each new cell at the centre of the placed cells it connects to
# Cells that connect only to other new cells take their place in a later pass.
proc place_at_neighbours {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
      set location [$neighbour getLocation]
      incr sum_x [lindex $location 0]
      incr sum_y [lindex $location 1]
      incr count
    }
  }
  if {$count == 0} { return 0 }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
  return 1
}

set unplaced $eco_added
for {set pass 0} {$pass < 10 && [llength $unplaced] > 0} {incr pass} {
  set left {}
  foreach inst $unplaced {
    if {![place_at_neighbours $inst]} { lappend left $inst }
  }
  set unplaced $left
}
if {[llength $unplaced] > 0} {
  error "eco: [llength $unplaced] new cells have no placed neighbour"
}

# Legalize only the new cells
proc legalize_new {block before} {
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  check_placement -verbose
}
legalize_new $block $before

# Clear and route again the wires of every net whose pins changed or moved
proc route_changes {block before reports round} {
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
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: round $round routes [dict size $touched] nets again"
  set listing [open $reports/rerouted_$round.txt w]
  dict for {name net} $touched { puts $listing $name }
  close $listing
  global_route -end_incremental -congestion_report_file $reports/congestion_$round.rpt
  detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $reports/drc_$round.rpt -verbose 1
}

# Time on extracted wires
proc time_layout {platform reports round} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $reports/round_$round.spef
  read_spef $reports/round_$round.spef
  puts "eco: timing after round $round"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_tns -min
}

route_changes $block $before $reports 1
time_layout $platform $reports 1
set settled {}
foreach inst [$block getInsts] {
  dict set settled [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair what the new cones miss
# The signed-off cells are held, so that the placement outside the changed cones stays frozen. The margins are
# zero, just under it for hold, since the 1.0 layout meets both and any margin would pad its own paths too: a
# hold margin of 5 ps put 40 buffers on 1.0 paths, one of them on the link0_in_flit[15] input, whose setup arc
# in the tile's view then grew by 27 ps and failed the top.
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} { set_dont_touch $inst }
}
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin -0.1
set_case_analysis 0 [get_ports scan_en]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} { unset_dont_touch $inst }
}
legalize_new $block $settled
route_changes $block $settled $reports 2

# Count the change and fill
set added 0
set removed 0
set cell_names {}
foreach inst [$block getInsts] {
  dict set cell_names [$inst getName] 1
  if {![dict exists $before [$inst getName]]} { incr added }
}
dict for {name value} $before {
  if {![dict exists $cell_names $name] && ![string match FILLER* $name]} { incr removed }
}
puts "eco: $added cells added, $removed removed"
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db $reports/router_tile.odb
write_def $reports/router_tile.def
puts "eco: wrote $reports/router_tile.odb"

# Time the result on extracted wires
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
