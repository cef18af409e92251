# Router top global route

# Read the clock tree
read_db $::env(ROUTER_BUILD)/clock/router.odb
source [file dirname [info script]]/setup.tcl
read_fast_corner
read_clocked_constraints
set_routing_layers -signal M2-M7 -clock M2-M7

# Tool settings, where the make include names them
if {[info exists ::env(ROUTER_TOOL_SETTINGS)]} {
  source $::env(ROUTER_TOOL_SETTINGS)
}

# Keep the spine's long wires off M2
# The spine's cells are sparse, so the router found M2 free there and took the row bus trunk wires along it:
# 92 to 116 um of a 120 um trunk wire lay on M2, at 130 ps a wire. Two thirds of M2's tracks in the spine are
# therefore withheld from the global route, which leaves the rest to the cells' own wires and pins.
set block [ord::get_db_block]
set spine_bottom [tcl::mathfunc::min {*}[lmap channel [tile_channels] { lindex $channel 3 }]]
set spine_top [tcl::mathfunc::max {*}[lmap channel [tile_channels] { lindex $channel 1 }]]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set_global_routing_region_adjustment [list [expr {[$core xMin] / double($dbu)}] [expr {$spine_bottom / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {$spine_top / double($dbu)}]] -layer M2 -adjustment 0.67
puts [format "global_route: M2 at a third of its tracks in the spine, y %.2f to %.2f um" \
  [expr {$spine_bottom / double($dbu)}] [expr {$spine_top / double($dbu)}]]

# Keep the link wires in the north and south margins off M2
# A global link of a tile's second unit leaves the tile's outer edge at its far end and runs along the margin
# to the west or east edge. On M2 such a wire took 85 of its 125 um and 48 ps (global4_in_flit[41] into
# tile 7), which left the link inputs into tiles 0, 3 and 7 short by up to 26 ps. Two thirds of M2's tracks
# in the margins are withheld as in the spine.
set tile_boxes [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "router_tile"} continue
  $inst getBBox
}]
set tiles_bottom [tcl::mathfunc::min {*}[lmap box $tile_boxes { $box yMin }]]
set tiles_top [tcl::mathfunc::max {*}[lmap box $tile_boxes { $box yMax }]]
foreach {y1 y2 side} [list [$core yMin] $tiles_bottom south $tiles_top [$core yMax] north] {
  set_global_routing_region_adjustment [list [expr {[$core xMin] / double($dbu)}] [expr {$y1 / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {$y2 / double($dbu)}]] -layer M2 -adjustment 0.67
  puts [format "global_route: M2 at a third of its tracks in the %s margin, y %.2f to %.2f um" \
    $side [expr {$y1 / double($dbu)}] [expr {$y2 / double($dbu)}]]
}

# Route
puts "global_route: routing"
global_route -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

# Repair timing on the routes
# The long row bus and link nets come out slower on their routes than placement foretold them, so setup is
# repaired again at the slow corner and hold at both, and the changed nets are routed again.
puts "global_route: repairing timing on the routes"
global_route -start_incremental
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
puts "global_route: after the incremental route"
report_worst_slack -max
report_tns
unset_case_analysis [get_ports scan_en]

# Route the repaired placement again whole, for the congestion report
# The incremental route writes no congestion report, and the overflow at each mouth must come from the
# routes that the detailed router will follow.
file delete -force $::env(ROUTER_BUILD)/global_route/congestion.rpt
global_route -allow_congestion -congestion_report_file $::env(ROUTER_BUILD)/global_route/congestion.rpt -verbose
estimate_parasitics -global_routing

# Find the channel mouths
# A mouth is the end of a channel at the spine, where the row bus wires turn from the channel into
# the spine, with the tiles' row bus pin span above it and a strip of the spine below. It takes in
# the gcells on the tiles' edges, where the pins are reached.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_middle [expr {[[$block getDieArea] yMax] / 2}]
set margin [expr {2 * $dbu}]
set mouths {}
foreach channel [tile_channels] {
  lassign $channel x1 y1 x2 y2
  if {$y1 > $die_middle} {
    set box [list [expr {$x1 - $margin}] [expr {$y1 - 10 * $dbu}] [expr {$x2 + $margin}] [expr {$y1 + 35 * $dbu}]]
    set row north
  } else {
    set box [list [expr {$x1 - $margin}] [expr {$y2 - 35 * $dbu}] [expr {$x2 + $margin}] [expr {$y2 + 10 * $dbu}]]
    set row south
  }
  lappend mouths [list "$row [format %.1f [expr {($x1 + $x2) / 2.0 / $dbu}]]" $box]
}

# Sum the overflow in each mouth from the congestion report
# A gcell edge with no capacity at all lies on a tile edge, where a pin is reached through the tile's
# obstruction. Such edges are counted apart from those where the channel's wires run short of tracks.
# The router writes the report only where some gcell edge is over capacity; with none, its final table reads
# 0 on every layer and no file is written.
set congested {}
set report $::env(ROUTER_BUILD)/global_route/congestion.rpt
if {![file exists $report]} {
  puts "global_route: no congestion report, so no gcell edge over capacity"
  set file [open $report w]
  close $file
}
set file [open $report]
while {[gets $file line] >= 0} {
  if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
    set over [expr {$usage - $capacity}]
    set at_pin [expr {$capacity == 0}]
  } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> bx1 by1 bx2 by2]} {
    lappend congested [list [expr {($bx1 + $bx2) / 2 * $dbu}] [expr {($by1 + $by2) / 2 * $dbu}] $over $at_pin]
  }
}
close $file
puts "global_route: [llength $congested] congested gcell edges in all"
foreach mouth $mouths {
  lassign $mouth name box
  lassign $box mx1 my1 mx2 my2
  set short {0 0}
  set pin_edges {0 0}
  foreach item $congested {
    lassign $item cx cy over at_pin
    if {$cx < $mx1 || $cx > $mx2 || $cy < $my1 || $cy > $my2} continue
    if {$at_pin} {
      set pin_edges [list [expr {[lindex $pin_edges 0] + 1}] [expr {[lindex $pin_edges 1] + $over}]]
    } else {
      set short [list [expr {[lindex $short 0] + 1}] [expr {[lindex $short 1] + $over}]]
    }
  }
  puts [format "global_route: channel mouth %s um: %d tracks over on %d gcell edges short of tracks, %d on %d pin edges" \
    $name [lindex $short 1] [lindex $short 0] [lindex $pin_edges 1] [lindex $pin_edges 0]]
}

# Report timing, setup at the slow corner with scan shift off and hold at both
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_tns
report_checks -path_delay max -scenes SS -group_path_count 5 -format end
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
report_tns -min
report_checks -path_delay min -scenes {SS FF} -group_path_count 5 -format end

write_db $::env(ROUTER_BUILD)/global_route/router.odb
write_def $::env(ROUTER_BUILD)/global_route/router.def
puts "global_route: done"
