# Router top timing ECO

# Read the routed layout
# The detailed route's, unless the make include names another stage's folder to start from and one to write
set from [expr {[info exists ::env(ROUTER_ECO_FROM)] ? $::env(ROUTER_ECO_FROM) : "$::env(ROUTER_BUILD)/detail_route"}]
read_db $from/router.odb
source [file dirname [info script]]/setup.tcl
read_fast_corner
read_clocked_constraints
set_routing_layers -signal M2-M7 -clock M2-M7
set reports [expr {[info exists ::env(ROUTER_ECO_DIR)] ? $::env(ROUTER_ECO_DIR) : "$::env(ROUTER_BUILD)/eco"}]
file mkdir $reports

# Tool settings, where the make include names them
if {[info exists ::env(ROUTER_TOOL_SETTINGS)]} {
  source $::env(ROUTER_TOOL_SETTINGS)
}

# Pass on a route with violations untouched
# Extraction refuses a layout with shorts, so a timing ECO needs a clean route. The violations go on to the
# final layout and to sign-off, and the flow gate fails on them.
set violations 0
set file [open $from/drc.rpt]
while {[gets $file line] >= 0} {
  if {[string match violation* [string trim $line]]} { incr violations }
}
close $file
if {$violations > 0} {
  puts "eco: skipped, $violations routing violations left by detailed routing"
  file copy -force $from/drc.rpt $reports/drc.rpt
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

# Note each cell's master and place, so that a change can be legalized and routed alone
proc snapshot {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $before
}

# Legalize only new and resized cells
proc legalize_changes {before} {
  set block [ord::get_db_block]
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
  return [llength $changed]
}

# Clear the wires of every net whose pins changed or moved, route them again and fill the rows; returns the
# number of routing violations left
proc route_changes {before changed reports} {
  set block [ord::get_db_block]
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
  puts "eco: $changed cells new or resized, [dict size $touched] nets to route again"

  global_route -end_incremental -allow_congestion

  # Route, and route again from the wires left where violations remain
  # A call that ends with violations goes on from its wires in the next call. On the derivative's 136.08 um tiles
  # the second round buffered 1,550 row bus nets, and one call left 37 shorts at the mouth of the middle channel.
  for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    set violations 0
    set file [open $reports/drc.rpt]
    while {[gets $file line] >= 0} {
      if {[string match violation* [string trim $line]]} { incr violations }
    }
    close $file
    puts "eco: $violations violations left after routing call $call"
    if {$violations == 0} break
  }
  puts "eco: $violations violations left"

  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement -verbose
  return $violations
}

# Time on the extracted wires, reading the constraints again so that the port budgets count from the mean
# clock arrival on these wires
proc time_extracted {reports} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $reports/routed.spef
  read_spef $reports/routed.spef
  read_clocked_constraints
}

# Worst slack of the paths through a set of pins, or a large number where none is timed
proc worst_through {kind args} {
  set paths [find_timing_paths -path_delay $kind {*}$args -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} { return 1e6 }
  return [get_property [lindex $paths 0] slack]
}

# Settings that a derivative may change in its own file
# The rounds repair at margins of 5 ps and stop once setup and hold are met. With a hold floor set, a tile's
# clock is delayed only where the hold slack into the tile is at least that figure, so that the delay does not
# take the hold that the tile's inputs need.
set round_margins {5 5}
set round_stop {0 0}
set skew_hold_floor {}
if {[info exists ::env(ROUTER_SETTINGS)] && $::env(ROUTER_SETTINGS) ne ""} {
  source $::env(ROUTER_SETTINGS)
}

# Repair on the extracted wires in rounds, until timing is met, a round leaves routing violations, or five
# rounds are done. Each round extracts the routed layout, repairs slew, setup and hold, and routes the changed
# nets again.
for {set round 1} {$round <= 5} {incr round} {
  time_extracted $reports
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
  if {$setup >= [lindex $round_stop 0] && $hold >= [lindex $round_stop 1]} {
    puts "eco: timing met, no round $round"
    break
  }

  # Repair slew, setup with scan shift off, and hold
  set before [snapshot]
  puts "eco: repairing"
  remove_fillers
  global_route -start_incremental
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin [lindex $round_margins 0]
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin [lindex $round_margins 1]
  set changed [legalize_changes $before]
  set violations [route_changes $before $changed $reports]
  if {$violations > 0} {
    puts "eco: round $round left routing violations, so no further round"
    break
  }
}

# Delay the clock of a tile whose inputs are late and whose outputs have room
# The tiles' link inputs from ports at the die's edges are the last misses: a tile's registers see its clock
# pin plus the insertion delay of its view, and the port budgets count from the top's mean clock arrival. A
# buffer on a tile's clock pin delays every register of that tile alike, so it moves setup slack from the
# paths out of the tile (to ports and spine registers) to the paths into it, and takes hold slack from the
# paths into it. It goes in on a tile whose inputs miss the setup margin of 5 ps, where the tile's worst setup
# slack rises by it. The cell used here delayed a tile's clock pin by about 31 ps at SS on the extracted wires,
# so the smaller of (in + 31) and (out - 31) must beat the smaller of in and out. Hold into the tile, which
# falls by up to about 16 ps at FF, is repaired after, on inputs that the delay has given setup slack.
set skew_cell BUFx4_ASAP7_75t_L
set skew_setup 31.0

if {$violations == 0} {
  time_extracted $reports
  set_case_analysis 0 [get_ports scan_en]
  set delayed {}
  foreach tile [lsort [lmap cell [get_cells -filter "ref_name == router_tile" *] { get_full_name $cell }]] {
    set into [get_pins $tile/* -filter "direction == input"]
    set outof [get_pins $tile/* -filter "direction == output"]
    set in [worst_through max -to $into]
    set out [worst_through max -from $outof]
    unset_case_analysis [get_ports scan_en]
    set hold_in [worst_through min -to $into]
    set_case_analysis 0 [get_ports scan_en]
    set gain [expr {min($in + $skew_setup, $out - $skew_setup) - min($in, $out)}]
    set take [expr {$in < 5.0 && $gain > 0 && ($skew_hold_floor eq "" || $hold_in >= $skew_hold_floor)}]
    puts [format "eco: %s setup in %.1f ps, out %.1f ps, hold in %.1f ps: %s" $tile $in $out $hold_in \
      [expr {$take ? "clock delayed" : "clock kept"}]]
    if {$take} { lappend delayed $tile }
  }
  unset_case_analysis [get_ports scan_en]
  if {[llength $delayed]} {
    set before [snapshot]
    remove_fillers
    global_route -start_incremental
    foreach tile $delayed {
      set buffer [insert_buffer -buffer_cell $skew_cell -load_pins [get_pins $tile/clk] \
        -buffer_name ${tile}_clock_delay -net_name ${tile}_clock_delay]
      set_dont_touch $buffer
    }
    set changed [legalize_changes $before]
    set violations [route_changes $before $changed $reports]
  }
}

# Repair once more on the extracted wires by the tool's routed repair, where the tool settings give it
if {$violations == 0 && [llength [info procs repair_routed]]} {
  repair_routed $reports
}

# A layout that no round routed again keeps the route, and the router's report, that it started from
if {![file exists $reports/drc.rpt]} {
  file copy $from/drc.rpt $reports/drc.rpt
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
