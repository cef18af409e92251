# Router top placement

# Read the grid
read_db $::env(ROUTER_BUILD)/grid/router.odb
source [file dirname [info script]]/setup.tcl
read_sdc $::env(ROUTER_SDC)
set_routing_layers -signal M2-M7 -clock M2-M7

# Tool settings, where the make include names them
if {[info exists ::env(ROUTER_TOOL_SETTINGS)]} {
  source $::env(ROUTER_TOOL_SETTINGS)
}

# Keep cells out of the channel mouths
# The row bus wires turn from the channels into the spine there, and cells at the mouths take the lower
# layers that the turns need. Each mouth is kept free to the middle of the spine and 16 um to either side
# of its channel. The blockages are soft, since the taps already stand there.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set channels [tile_channels]
set spine_bottom [tcl::mathfunc::min {*}[lmap channel $channels { lindex $channel 3 }]]
set spine_top [tcl::mathfunc::max {*}[lmap channel $channels { lindex $channel 1 }]]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set side [expr {16 * $dbu}]
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  if {$y1 > $spine_middle} {
    set mouth [odb::dbBlockage_create $block [expr {$x1 - $side}] $spine_middle [expr {$x2 + $side}] $y1]
  } else {
    set mouth [odb::dbBlockage_create $block [expr {$x1 - $side}] $y2 [expr {$x2 + $side}] $spine_middle]
  }
  $mouth setSoft
}
puts "place: [llength [$block getBlockages]] channel mouths kept free of cells"

# Hold the row bus spine registers in the middle of the spine
# A west row bus reaches the margins of the die and the middle channel, and an east row bus the two outer
# channels, so both are shortest from the middle of the die: about 255 um to the farthest pin of a west bus
# and 131 um for an east bus. Left to itself the placer puts each register beside its source pin, which
# leaves up to 510 um for the spine register's wire. The west buses' registers get 24 um on either side of the
# middle channel's mouths, and the east buses' the next 48 um, on the spine's rows. Held over the mouths, the
# registers left 2,600 of the top's first 3,206 routing violations there.
set spine_rows_bottom 1e12
set spine_rows_top 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} {
    set spine_rows_bottom [expr {min($spine_rows_bottom, [$box yMin])}]
    set spine_rows_top [expr {max($spine_rows_top, [$box yMax])}]
  }
}
set site [expr {round(0.054 * $dbu)}]
proc hold_in_spine {name pattern spans} {
  global block dbu die_middle site spine_rows_bottom spine_rows_top
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach span $spans {
    lassign $span from to
    set x1 [expr {($die_middle + round($from * $dbu)) / $site * $site}]
    set x2 [expr {($die_middle + round($to * $dbu)) / $site * $site}]
    odb::dbBox_create $region $x1 $spine_rows_bottom $x2 $spine_rows_top
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      $group addInst $inst
      incr count
    }
  }

  # Take along the inverters on the registers' outputs
  # The scan flops give only QN, so each bit leaves through an inverter, which must stand beside its register.
  foreach inst [$group getInsts] {
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [string match INV* [[$load getMaster] getName]] && [$load getGroup] eq "NULL"} {
        $group addInst $load
        incr count
      }
    }
  }
  if {$count == 0} {
    error "place: no instance matches $pattern"
  }
  puts "place: $count cells of $name held at $spans um from the middle"
}
hold_in_spine west_row_bus {g_row_bus\[*\].g_unit\[0\].u_row_bus.*} {{-46 -22} {22 46}}
hold_in_spine east_row_bus {g_row_bus\[*\].g_unit\[1\].u_row_bus.*} {{-94 -46} {46 94}}

# Place the top's cells
global_placement -timing_driven -density 0.6

# Release the spine registers from their regions
# The legalizer keeps every other cell out of a region, which would push the buffers of the registers' own
# wires out of the middle of the spine. The registers stay where global placement put them.
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} { odb::dbRegion_destroy $region }
}

# Buffer every port, so that no port meets logic or a tile pin directly
buffer_ports -inputs -outputs
estimate_parasitics -placement

# Repair slew, capacitance and long wires, then timing
repair_design
detailed_placement
repair_timing -setup
detailed_placement
check_placement

# Count the cells by band
set spine_bottom 1e12
set spine_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "router_tile"} continue
  set box [$inst getBBox]
  if {[$box yMin] > [[$block getDieArea] yMax] / 2} {
    set spine_top [expr {max($spine_top, [$box yMin])}]
  } else {
    set spine_bottom [expr {min($spine_bottom, [$box yMax])}]
  }
}
set spine_cells 0
set other_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
  if {$y >= $spine_bottom && $y <= $spine_top} { incr spine_cells } else { incr other_cells }
}
puts "place: $spine_cells cells in the spine band, $other_cells outside it"

# Report timing at the slow corner, with the worst slack into each class of tile pin
foreach {class pattern} {
  row_bus row_in* row_credit row_credit_in* column col_in* column_credit col_credit_in*
  link_data link*_in_* link_credit link*_out_credit* link_up link*_link_up
  congestion congestion_in* config cfg_* port_enable port_enable
} {
  set slacks [lmap path [find_timing_paths -to [get_pins u_tile*/$pattern] -group_path_count 1] { get_property $path slack }]
  puts [format "place: worst slack into the tiles' %s pins %.1f" $class [tcl::mathfunc::min {*}$slacks]]
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max
report_design_area

write_db $::env(ROUTER_BUILD)/place/router.odb
write_def $::env(ROUTER_BUILD)/place/router.def
puts "place: done"
