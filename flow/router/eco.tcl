# Router top timing ECO

# Read the routed layout
read_db $::env(ROUTER_BUILD)/detail_route/router.odb
source [file dirname [info script]]/setup.tcl
read_fast_corner
read_clocked_constraints
set_routing_layers -signal M2-M7 -clock M2-M7
set reports $::env(ROUTER_BUILD)/eco
file mkdir $reports

# Tool settings, where the make include names them
if {[info exists ::env(ROUTER_TOOL_SETTINGS)]} {
  source $::env(ROUTER_TOOL_SETTINGS)
}

# Pass on a route with violations untouched
# Extraction refuses a layout with shorts, so a timing ECO needs a clean route. The violations go on to the
# final layout and to sign-off, and the flow gate fails on them.
set violations 0
set file [open $::env(ROUTER_BUILD)/detail_route/drc.rpt]
while {[gets $file line] >= 0} {
  if {[string match violation* [string trim $line]]} { incr violations }
}
close $file
if {$violations > 0} {
  puts "eco: skipped, $violations routing violations left by detailed routing"
  file copy -force $::env(ROUTER_BUILD)/detail_route/drc.rpt $reports/drc.rpt
  write_db $reports/router.odb
  write_def $reports/router.def
  puts "eco: done"
  exit
}

# Free the planned row bus repeaters
# Placement kept them from repair, so that the ideal clock's slack was not spent on them; on the extracted
# wires they are the cells that the last misses run through, and repair may size and buffer them.
set planned [get_cells -quiet {row_repeater* row_tap*}]
if {[llength $planned] == 0} { error "eco: no planned row bus repeater found" }
unset_dont_touch $planned
unset_dont_touch [get_nets -of_objects [get_pins -of_objects $planned -filter "direction == output"]]
puts "eco: [llength $planned] planned row bus repeaters freed for repair"

# Repair on the extracted wires in rounds, until timing is met, a round leaves routing violations, or five
# rounds are done. Each round extracts the routed layout, repairs slew, setup and hold, and routes the changed
# nets again.
for {set round 1} {$round <= 5} {incr round} {
  # Time on the extracted wires
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $reports/routed.spef
  read_spef $reports/routed.spef
  # Read the constraints again, so that the port budgets count from the mean clock arrival on these wires
  read_clocked_constraints
  puts "eco: before"
  set_case_analysis 0 [get_ports scan_en]
  report_worst_slack -max
  report_tns
  unset_case_analysis [get_ports scan_en]
  report_worst_slack -min
  report_tns -min
  set_case_analysis 0 [get_ports scan_en]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  unset_case_analysis [get_ports scan_en]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "eco: round %d starts at setup %.2f ps, hold %.2f ps" $round $setup $hold]
  if {$setup >= 0 && $hold >= 0} {
    puts "eco: timing met, no round $round"
    break
  }

  # Note each cell's master and place
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Repair slew, setup with scan shift off, and hold
  puts "eco: repairing"
  remove_fillers
  global_route -start_incremental
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin 5
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 5

  # Legalize only new and resized cells
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} continue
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
  if {$violations > 0} {
    puts "eco: round $round left routing violations, so no further round"
    break
  }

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
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: [llength $changed] cells new or resized, [dict size $touched] nets to route again"

  # Route the changes
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  set violations 0
  set file [open $reports/drc.rpt]
  while {[gets $file line] >= 0} {
    if {[string match violation* [string trim $line]]} { incr violations }
  }
  close $file
  puts "eco: $violations violations left"

  # Fill the rows
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement -verbose
}

write_db $reports/router.odb
write_def $reports/router.def
puts "eco: wrote $reports/router.odb"

# Time the result
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/router.spef
read_spef $reports/router.spef
read_clocked_constraints
puts "eco: after"
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_tns
report_checks -path_delay max -scenes SS -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
report_tns -min
report_checks -path_delay min -scenes {SS FF} -group_path_count 20 -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
puts "eco: done"
