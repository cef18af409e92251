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

# Hold each row bus spine register beside its source, on its row's half of the spine
# A row bus runs from its source pin to the far sinks of its row, and the wire from the source to the
# register runs beside the register's own wires wherever the register stands away from its source. Held in
# the middle of the spine, the registers doubled the spine's wires between the outer channels and the
# middle, up to 3,200 nets across one cut against about 2,250 tracks on M4 and M6, and the detailed route
# failed there. Each register is therefore held beside the mouth that its source pin faces, on the pin's
# side of the mouth's blockage, or, for a source at the die's west or east margin, just past the first
# channel's mouth (held within 80 um of the margin, these buses had the top's 20 worst paths, up to 510 um to
# their farthest sinks), and on the half of the spine that faces its row. Each region takes one bus, 78 flops and
# their output inverters.
set spine_rows_bottom 1e12
set spine_rows_top 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} {
    set spine_rows_bottom [expr {min($spine_rows_bottom, [$box yMin])}]
    set spine_rows_top [expr {max($spine_rows_top, [$box yMax])}]
  }
}
set row_dbu [[lindex [$block getRows] 0] getSite]
set row_dbu [$row_dbu getHeight]
set spine_split [expr {$spine_rows_bottom + ($spine_rows_top - $spine_rows_bottom) / 2 / $row_dbu * $row_dbu}]
set site [expr {round(0.054 * $dbu)}]
set die_x1 [[$block getDieArea] xMin]
set die_x2 [[$block getDieArea] xMax]

# Span {x1 x2} in database units of the region beside a source pin at x
proc source_span {x} {
  global channels side dbu die_x1 die_x2
  set near [expr {20 * $dbu}]
  foreach channel $channels {
    lassign $channel cx1 cy1 cx2 cy2
    if {$x >= $cx1 - $dbu && $x <= $cx2 + $dbu} {
      set middle [expr {($cx1 + $cx2) / 2}]
      if {$x < $middle} {
        return [list [expr {$cx1 - $side - $near}] [expr {$cx1 - $side}]]
      }
      return [list [expr {$cx2 + $side}] [expr {$cx2 + $side + $near}]]
    }
  }
  # A source at a die margin: just past the first channel's mouth, beside the region of that channel's
  # inner bus, so that its farthest sink lies one channel nearer
  set channels_by_x [lsort -integer -index 0 $channels]
  if {$x - $die_x1 < $die_x2 - $x} {
    set edge [expr {[lindex $channels_by_x 0 2] + $side + $near}]
    return [list $edge [expr {$edge + $near}]]
  }
  set edge [expr {[lindex $channels_by_x end 0] - $side - $near}]
  return [list [expr {$edge - $near}] $edge]
}

proc hold_beside_source {tile unit} {
  global block dbu site spine_rows_bottom spine_rows_top spine_split
  set inst [$block findInst "u_tile$tile"]
  set iterm [$inst findITerm "row_out${unit}_valid"]
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} { error "place: no location for u_tile$tile/row_out${unit}_valid" }
  lassign [source_span $x] x1 x2
  set x1 [expr {$x1 / $site * $site}]
  set x2 [expr {$x2 / $site * $site}]
  if {$y > $spine_split} {
    set y1 $spine_split
    set y2 $spine_rows_top
  } else {
    set y1 $spine_rows_bottom
    set y2 $spine_split
  }
  set name "row_bus_${tile}_${unit}"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach candidate [$block getInsts] {
    if {[string match "g_row_bus\\\[$tile\\\].g_unit\\\[$unit\\\].u_row_bus.*" [string map {\\ {}} [$candidate getName]]]} {
      $group addInst $candidate
      incr count
    }
  }

  # Take along the inverters on the registers' outputs
  # The scan flops give only QN, so each bit leaves through an inverter, which must stand beside its register.
  foreach member [$group getInsts] {
    set output [$member findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach load_term [[$output getNet] getITerms] {
      set load [$load_term getInst]
      if {[$load_term isInputSignal] && [string match INV* [[$load getMaster] getName]] && [$load getGroup] eq "NULL"} {
        $group addInst $load
        incr count
      }
    }
  }
  if {$count == 0} {
    error "place: no instance of row bus $tile unit $unit"
  }
  puts [format "place: %d cells of row bus %d unit %d held at x %.1f to %.1f um, y %.1f to %.1f um (source at x %.1f)" \
    $count $tile $unit [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    [expr {$y2 / double($dbu)}] [expr {$x / double($dbu)}]]
}
for {set tile 0} {$tile < 8} {incr tile} {
  foreach unit {0 1} {
    hold_beside_source $tile $unit
  }
}

# Place the top's cells
global_placement -timing_driven -density 0.6

# Plan the repeaters of the row buses
# Left to repair, a row bus wire of 250 to 430 um got a repeater every 25 um (load_slew buffers of 35 to 60 ps
# each, 1,700 ps a mm at SS), where the wire and buffer values of the kit give about 500 ps a mm with a strong
# buffer every 120 um. Each bit's wire from its register's output inverter is therefore built here as a trunk
# along its row's half of the spine: the tile pins within 40 um of the register stay on the inverter, every
# other group of pins (one channel or one margin) gets a buffer at the group's place in the spine, and the
# trunk between groups gets a repeater every 120 um. These buffers and the wires they drive are kept from repair.
set repeater_cell BUFx12f_ASAP7_75t_L
set repeater_step [expr {120 * $dbu}]
set near_span [expr {40 * $dbu}]
set tap_offset [expr {22 * $dbu}]
set core [$block getCoreArea]
proc clamp_x {x} {
  global core dbu
  expr {min(max($x, [$core xMin] + 2 * $dbu), [$core xMax] - 2 * $dbu)}
}
proc place_repeater {loads x y name} {
  global repeater_cell dbu stagger
  set at [clamp_x [expr {$x + $stagger}]]
  set inst [insert_buffer -buffer_cell $repeater_cell -load_pins $loads -load_pins_on_diff_nets \
    -location [list [expr {$at / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name]
  set db_inst [sta::sta_to_db_inst $inst]
  lappend ::planned_repeaters $inst
  return [list [sta::db_to_sta_pin [$db_inst findITerm A]] [clamp_x $x]]
}
# Take the buffering of timing-driven placement off the row bus wires
# Global placement leaves buffers and inverter pairs behind some register outputs. For each register, the cone
# from its QN output through buffers and inverters to the tile pins is walked; every tile pin must lie an odd
# number of inverters from QN, since the register's output inverter alone sets the bus's polarity. The tile
# pins are moved onto the output of the register's first inverter, and the cells of the cone left without
# loads are removed. A cone that also feeds other logic is left as it stands, and counted.
proc walk_cone {net parity} {
  set pins {}
  set cells {}
  set other 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[[$load getMaster] isBlock]} {
      lappend pins [list $iterm $parity]
    } elseif {[regexp {^(BUF|INV)} $master -> kind] && [$load findITerm Y] ne "NULL" && [[$load findITerm Y] getNet] ne "NULL"} {
      lappend cells $load
      lassign [walk_cone [[$load findITerm Y] getNet] [expr {$kind eq "INV" ? 1 - $parity : $parity}]] more_pins more_cells more_other
      lappend pins {*}$more_pins
      lappend cells {*}$more_cells
      incr other $more_other
    } else {
      incr other
    }
  }
  return [list $pins $cells $other]
}
set rebuilt 0
set removed_cells 0
set kept_cones 0
foreach bus_group [$block getGroups] {
  if {![string match row_bus_* [$bus_group getName]]} continue
  foreach register_name [lmap inst [$bus_group getInsts] { $inst getName }] {
    set register [$block findInst $register_name]
    if {$register eq "NULL"} continue
    set output [$register findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    lassign [walk_cone [$output getNet] 0] pins cells other
    if {![llength $pins]} continue
    if {$other} {
      incr kept_cones
      continue
    }
    # The root is the inverter nearest QN, behind buffers at most
    set root "NULL"
    set queue [list [$output getNet]]
    while {$root eq "NULL" && [llength $queue]} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match INV* $master]} {
          set root [$iterm getInst]
          break
        } elseif {[string match BUF* $master]} {
          lappend queue [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    if {$root eq "NULL"} { error "place: [$register getName] has tile pins but no output inverter" }
    set root_net [[$root findITerm Y] getNet]
    foreach pin $pins {
      lassign $pin iterm parity
      if {$parity != 1} { error "place: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] lies an even number of inverters from [$register getName]" }
      if {[$iterm getNet] ne $root_net} {
        $iterm disconnect
        $iterm connect $root_net
      }
    }
    # Remove the cone's cells that drive nothing now, until none is left without loads
    set names [lsort -unique [lmap cell $cells { if {$cell eq $root} continue; $cell getName }]]
    set changed 1
    while {$changed} {
      set changed 0
      foreach name $names {
        set cell [$block findInst $name]
        if {$cell eq "NULL"} continue
        set out_net [[$cell findITerm Y] getNet]
        set loads 0
        if {$out_net ne "NULL"} {
          foreach iterm [$out_net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
          incr loads [llength [$out_net getBTerms]]
        }
        if {$loads == 0} {
          odb::dbInst_destroy $cell
          if {$out_net ne "NULL" && [llength [$out_net getITerms]] == 0} { odb::dbNet_destroy $out_net }
          incr removed_cells
          set changed 1
        }
      }
    }
    incr rebuilt
  }
}
puts "place: $rebuilt row bus registers brought back to one output inverter, $removed_cells cells of placement removed, $kept_cones cones that feed other logic kept"
set planned 0
set trunk_buffers 0
set ::planned_repeaters {}
foreach bus_group [$block getGroups] {
  if {![string match row_bus_* [$bus_group getName]]} continue
  foreach register [$bus_group getInsts] {
    set output [$register findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    lassign [$register getLocation] xr yr
    # The repeaters of a bus's bits stand up to 6 um apart along the spine, so that the 78 of one place are
    # not stacked into one spot, which legalization spread over the spine's height with detours of 40 um
    set stagger [expr {(($planned % 11) - 5) * 1.08 * $dbu}]
    lassign [walk_cone [$output getNet] 0] cone_pins cone_cells cone_other
    foreach inverter [lsort -unique [lmap cell $cone_cells { if {![string match INV* [[$cell getMaster] getName]]} continue; set cell }]] {
      set net [[$inverter findITerm Y] getNet]
      if {$net eq "NULL"} continue

      # Group the tile pins by their x: the pins of one channel or one margin lie within 15 um of each other
      set members {}
      foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        lassign [$iterm getAvgXY] ok x y
        lappend members [list $x [sta::db_to_sta_pin $iterm]]
      }
      set groups {}
      set group {}
      foreach member [lsort -integer -index 0 $members] {
        if {[llength $group] && [lindex $member 0] - [lindex $group end 0] > 15 * $dbu} {
          lappend groups $group
          set group {}
        }
        lappend group $member
      }
      if {[llength $group]} { lappend groups $group }

      # Build the trunk in each direction, from the farthest group back to the register
      # A group's tap stands in the spine on the register's side of the group, clear of the channel mouth's
      # blockage, since the mouth is where the channel's wires turn.
      foreach direction {-1 1} {
        set far {}
        foreach group $groups {
          set x [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]
          set distance [expr {($x - $xr) * $direction}]
          if {$distance > $near_span} {
            set tap_x [expr {$x - $direction * $tap_offset}]
            lappend far [list $distance $tap_x [lmap member $group { lindex $member 1 }]]
          }
        }
        if {![llength $far]} continue
        set far [lsort -real -decreasing -index 0 $far]
        set head {}
        foreach group $far {
          lassign $group distance x pins
          # Repeaters from the head back toward this group
          while {[llength $head] && abs([lindex $head 1] - $x) > $repeater_step} {
            set head [place_repeater [list [lindex $head 0]] [expr {[lindex $head 1] - $direction * $repeater_step}] $yr row_repeater]
            incr trunk_buffers
          }
          set loads $pins
          if {[llength $head]} { lappend loads [lindex $head 0] }
          set head [place_repeater $loads $x $yr row_tap]
          incr trunk_buffers
        }
        while {abs([lindex $head 1] - $xr) > $repeater_step} {
          set head [place_repeater [list [lindex $head 0]] [expr {[lindex $head 1] - $direction * $repeater_step}] $yr row_repeater]
          incr trunk_buffers
        }
      }
      incr planned
    }
  }
}
if {$planned == 0} {
  error "place: no row bus wire found to plan"
}
puts "place: $planned row bus wires planned with $trunk_buffers taps and repeaters of $repeater_cell"

# Keep the planned repeaters and the wires they drive as they are
# At placement, with an ideal clock, the repair took the slack of these paths for area and cut the repeaters
# to BUFx2 to BUFx4, and later stages could only add more of them.
set_dont_touch $::planned_repeaters
set_dont_touch [get_nets -of_objects [get_pins -of_objects $::planned_repeaters -filter "direction == output"]]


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
