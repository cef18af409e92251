# Router top floorplan

# Read the design
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(TILE_LEF)
source [file dirname [info script]]/setup.tcl
read_verilog $::env(ROUTER_NETLIST)
link_design router
read_sdc $::env(ROUTER_SDC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set site [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set site_width [expr {[[$site getSite] getWidth] / double($dbu)}]
set row_height [expr {[[$site getSite] getHeight] / double($dbu)}]

# Find the tiles and their size
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "router_tile" && [regexp {^u_tile(\d)$} [$inst getName] -> index]} {
    dict set tiles $index $inst
  }
}
if {[dict size $tiles] != 8} {
  error "floorplan: found [dict size $tiles] router_tile instances named u_tile0 to u_tile7, expected 8"
}
set master [[dict get $tiles 0] getMaster]
set tile_width [expr {[$master getWidth] / double($dbu)}]
set tile_height [expr {[$master getHeight] / double($dbu)}]
puts "floorplan: tile $tile_width x $tile_height um"

# Count the tile's signal pins by edge, as placed in R0 (outer edge north, spine edge south)
set pins {west {} east {} north {} south {}}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set box [$mterm getBBox]
  if {[$box xMin] == 0} {
    dict lappend pins west [$mterm getName]
  } elseif {[$box xMax] == [$master getWidth]} {
    dict lappend pins east [$mterm getName]
  } elseif {[$box yMax] == [$master getHeight]} {
    dict lappend pins north [$mterm getName]
  } elseif {[$box yMin] == 0} {
    dict lappend pins south [$mterm getName]
  } else {
    error "floorplan: tile pin [$mterm getName] lies on no edge"
  }
}
dict for {edge names} $pins {
  puts "floorplan: tile $edge edge has [llength $names] signal pins"
}

# Count tracks per micron
proc tracks_per_um {layers} {
  set sum 0.0
  foreach name $layers {
    set layer [[ord::get_db_tech] findLayer $name]
    set sum [expr {$sum + [[ord::get_db_tech] getDbUnitsPerMicron] / double([$layer getPitch])}]
  }
  return $sum
}
set vertical [tracks_per_um {M3 M5 M7}]
set horizontal [tracks_per_um {M4 M6}]
puts [format "floorplan: %.1f vertical tracks per um on M3, M5 and M7, %.1f horizontal on M4 and M6" $vertical $horizontal]

# Fill the routing bands to at most 70%, since their wires must also turn and reach pins
set fill 0.7
proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

# Size a channel from the wires of the facing edges
# Both tiles face a channel with the same logical edge and share its row bus inputs, one wire per bit.
# Their launches and credits each take their own wire.
set channel_wires 0
foreach edge {west east} {
  set shared [llength [lsearch -all -inline [dict get $pins $edge] row_in*]]
  set own [expr {[llength [dict get $pins $edge]] - $shared}]
  set wires [expr {$shared + 2 * $own}]
  puts "floorplan: a channel on the tiles' $edge edges carries $wires wires ($shared shared, 2 x $own own)"
  set channel_wires [expr {max($channel_wires, $wires)}]
}
set channel [snap_up [expr {$channel_wires / ($vertical * $fill)}] $site_width]
if {$channel > 12.0} {
  puts "floorplan: WARNING $channel_wires channel wires need $channel um, held to the specification's 12 um"
  set channel [expr {floor(12.0 / $site_width) * $site_width}]
}

# Size the spine from its horizontal wires
# Each row's eight row buses reach all four tiles, and every tile's row credits run back to their
# sources. The configuration, congestion and port enable broadcasts run the whole width once.
set row_bus [llength [lsearch -all -inline [concat {*}[dict values $pins]] row_in*]]
set row_credit [expr {4 * [llength [lsearch -all -inline [concat {*}[dict values $pins]] row_credit_in*]]}]
set broadcast 0
foreach pattern {congestion_in* cfg_* port_enable} {
  foreach name [lsearch -all -inline [dict get $pins south] $pattern] {
    if {[[$master findMTerm $name] getIoType] eq "INPUT"} { incr broadcast }
  }
}
set spine_wires [expr {2 * ($row_bus + $row_credit) + $broadcast}]
set spine [snap_up [expr {$spine_wires / ($horizontal * $fill)}] $row_height]
puts "floorplan: the spine carries $spine_wires wires (2 x ($row_bus row bus + $row_credit credit) + $broadcast broadcast)"

# Size the margins
# The two global links of a corner tile turn along its outer edge to the side of the die, and then
# run beside the tile's outer row bus edge to their pins.
set link_wires [llength [dict get $pins north]]
set outer_wires [expr {[llength [dict get $pins west]] + $link_wires}]
set margin_ns [snap_up [expr {$link_wires / ($horizontal * $fill)}] $row_height]
set margin_we [snap_up [expr {$outer_wires / ($vertical * $fill)}] $site_width]
puts "floorplan: north and south margins carry $link_wires wires, west and east margins $outer_wires"

# Derive the die
set die_width [expr {2 * $margin_we + 4 * $tile_width + 3 * $channel}]
set die_height [expr {2 * $margin_ns + 2 * $tile_height + $spine}]
puts [format "floorplan: derived die %.3f x %.3f um" $die_width $die_height]
puts [format "floorplan: derived channels %.3f um, spine %.3f um, margins north and south %.3f um, west and east %.3f um" \
  $channel $spine $margin_ns $margin_we]

# Lay the M5 tracks at the offset of the tile's M5 pins
# A tile's pins on M3 and M5 can land on the top's tracks in every orientation only if their offsets from the
# tile's edge agree modulo 12 nm, the common measure of the two pitches, and the top's tracks keep the same
# offsets. M3 keeps the platform's tracks, which the cells need, and M5 takes the offset of the tile's pins.
proc lay_m5_tracks {master} {
  set tech [ord::get_db_tech]
  set layer [$tech findLayer M5]
  set pitch [$layer getPitch]
  set offsets {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M5"} continue
        dict incr offsets [expr {(([$box xMin] + [$box xMax]) / 2) % $pitch}]
      }
    }
  }
  set offset [lindex [lsort -integer -stride 2 -index 1 -decreasing $offsets] 0]
  set block [ord::get_db_block]
  odb::dbTrackGrid_destroy [$block findTrackGrid $layer]
  set dbu [$tech getDbUnitsPerMicron]
  make_tracks M5 -x_offset [expr {$offset / double($dbu)}] -x_pitch [expr {$pitch / double($dbu)}] \
    -y_offset 0.012 -y_pitch 0.048
  puts "floorplan: M5 tracks at an offset of $offset nm, as [dict get $offsets $offset] tile pins"
}

# Lay out a first die with room for the tiles to move onto the tracks
set pin_band [expr {4 * $row_height}]
set pin_band_x [snap_up $pin_band $site_width]
initialize_floorplan -die_area [list 0 0 [expr {$die_width + 2.0}] [expr {$die_height + 5.0}]] \
  -core_area [list $pin_band_x $pin_band [expr {$die_width + 2.0 - $pin_band_x}] [expr {$die_height + 5.0 - $pin_band}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
lay_m5_tracks $master

# Read the routing tracks and the tile's pins on them
set grids {}
foreach name {M3 M4 M5 M6} {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  set upright [expr {[$layer getDirection] eq "VERTICAL"}]
  set lines [expr {$upright ? [$grid getGridX] : [$grid getGridY]}]
  dict set grids $name [list $upright [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}
set tile_pins {}
foreach mterm [$master getMTerms] {
  set name [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
  if {![dict exists $grids $name]} continue
  set box [$mterm getBBox]
  lappend tile_pins [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Count a tile's pins off the tracks along one axis, at an origin and with or without mirroring
proc off_track {axis origin mirrored} {
  global grids tile_pins master
  set size [expr {$axis eq "x" ? [$master getWidth] : [$master getHeight]}]
  set missed 0
  foreach pin $tile_pins {
    lassign $pin name x y
    lassign [dict get $grids $name] upright first step
    if {$upright != ($axis eq "x")} continue
    set offset [expr {$axis eq "x" ? $x : $y}]
    set at [expr {$mirrored ? $origin + $size - $offset : $origin + $offset}]
    if {($at - $first) % $step != 0} { incr missed }
  }
  return $missed
}

# Move an origin up to the place with fewest pins off the tracks, within a search span
# Mirrored tiles cannot have their pins on two layers of one direction on the tracks at once, since
# the tile's tracks sit a quarter pitch from its edge on every layer. The search then keeps the
# layer that it can.
proc snap_to_tracks {axis origin mirrored span step} {
  set best_shift 0
  set best [off_track $axis $origin $mirrored]
  for {set shift $step} {$shift < $span && $best > 0} {incr shift $step} {
    set missed [off_track $axis [expr {$origin + $shift}] $mirrored]
    if {$missed < $best} {
      set best $missed
      set best_shift $shift
    }
  }
  return [list [expr {$origin + $best_shift}] $best]
}

# Place the tiles in two rows of four
# Row 1 is mirrored about the x axis, so every tile has its outer edge at the die edge. Columns 1 and
# 3 are mirrored about the y axis, so the two tiles at a channel face it with the same logical edge.
# Each column and row is moved up by at most a few tracks to put the tile pins on the tracks, with
# every channel kept to 12 um. The tiles are set in place directly, since place_macro refuses a
# mirrored tile whose pins leave the track grid.
set orientations {R0 MY R0 MY MX R180 MX R180}
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set column_x {}
set x [expr {round($margin_we * $dbu)}]
for {set column 0} {$column < 4} {incr column} {
  set span [expr {$column == 0 ? 8 * $site_dbu : round((12.0 - $channel) * $dbu)}]
  lassign [snap_to_tracks x $x [expr {$column % 2}] $span 18] x missed
  lappend column_x $x
  puts [format "floorplan: column %d at x %.3f um, %d pins off the vertical tracks" $column [expr {$x / double($dbu)}] $missed]
  set x [expr {$x + [$master getWidth] + round($channel * $dbu)}]
}
lassign [snap_to_tracks y [expr {round($margin_ns * $dbu)}] 1 [expr {8 * $row_dbu}] $row_dbu] south_y south_missed
lassign [snap_to_tracks y [expr {$south_y + [$master getHeight] + round($spine * $dbu)}] 0 [expr {8 * $row_dbu}] $row_dbu] north_y north_missed
puts [format "floorplan: rows at y %.3f and %.3f um, %d and %d pins off the horizontal tracks" \
  [expr {$south_y / double($dbu)}] [expr {$north_y / double($dbu)}] $south_missed $north_missed]
dict for {index inst} $tiles {
  $inst setOrient [lindex $orientations $index]
  $inst setLocation [lindex $column_x [expr {$index % 4}]] [expr {$index < 4 ? $north_y : $south_y}]
  $inst setPlacementStatus FIRM
}

# Derive the figures of the placed tiles
set channels {}
foreach left [lrange $column_x 0 end-1] right [lrange $column_x 1 end] {
  lappend channels [format %.3f [expr {($right - $left - [$master getWidth]) / double($dbu)}]]
}
set spine [expr {($north_y - $south_y - [$master getHeight]) / double($dbu)}]
set die_width [snap_up [expr {[lindex $column_x end] / double($dbu) + $tile_width + $margin_we}] $site_width]
set die_height [snap_up [expr {$north_y / double($dbu) + $tile_height + $margin_ns}] $row_height]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]
puts [format "floorplan: channels %s um, spine %.3f um" [join $channels ", "] $spine]
puts [format "floorplan: margins north %.3f, south %.3f, west %.3f, east %.3f um" \
  [expr {$die_height - $north_y / double($dbu) - $tile_height}] [expr {$south_y / double($dbu)}] \
  [expr {[lindex $column_x 0] / double($dbu)}] [expr {$die_width - [lindex $column_x end] / double($dbu) - $tile_width}]]

# Lay out the final die and its tracks, with a ring of four rows and sites free of rows for the pins
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $pin_band_x $pin_band [expr {$die_width - $pin_band_x}] [expr {$die_height - $pin_band}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
lay_m5_tracks $master

# Cut the rows under the tiles and in the channels
# Rows stop two rows short of a tile, so that their rails still reach the spine straps.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [expr {$channel / 2}] -halo_width_y [expr {2 * $row_height}]

# Group the top's pins by edge
set spine_bottom [expr {$south_y / double($dbu) + $tile_height}]
set spine_top [expr {$north_y / double($dbu)}]
set groups {terminal {} local {} west_links {} east_links {} global4 {} west_control {} east_scan {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob -- $name {
    terminal* { dict lappend groups terminal $name }
    local* { dict lappend groups local $name }
    global0_* - global1_* { dict lappend groups west_links $name }
    global2_* - global3_* { dict lappend groups east_links $name }
    global4_* { dict lappend groups global4 $name }
    scan_in* - scan_out* {
      # Scan ports of tile columns 2 and 3 go east, nearer their chains
      if {![regexp {\[(\d+)\]} $name -> chain]} { error "floorplan: $name has no chain index" }
      if {$chain < 16 && ($chain / 2) % 4 >= 2} {
        dict lappend groups east_scan $name
      } else {
        dict lappend groups west_control $name
      }
    }
    default { dict lappend groups west_control $name }
  }
}
dict for {group names} $groups {
  puts "floorplan: [llength $names] pins in $group"
}

# Put each link class at the edge that its tiles face
set tile1 [dict get $tiles 1]
set tile4 [dict get $tiles 4]
set tile7 [dict get $tiles 7]
set terminal_begin [expr {[[$tile1 getBBox] xMin] / double($dbu)}]
set terminal_end [expr {[[[dict get $tiles 2] getBBox] xMax] / double($dbu)}]
set local_begin [expr {[[$tile4 getBBox] xMin] / double($dbu)}]
set local_end [expr {[[$tile7 getBBox] xMax] / double($dbu)}]
set_io_pin_constraint -pin_names [dict get $groups terminal] -region top:$terminal_begin-$terminal_end
set_io_pin_constraint -pin_names [dict get $groups local] -region bottom:$local_begin-$local_end
set_io_pin_constraint -pin_names [dict get $groups west_links] -region left:$spine_top-$die_height
set_io_pin_constraint -pin_names [dict get $groups east_links] -region right:$spine_top-$die_height
set_io_pin_constraint -pin_names [dict get $groups global4] -region right:0-$spine_bottom
set_io_pin_constraint -pin_names [dict get $groups west_control] -region left:$spine_bottom-$spine_top
set_io_pin_constraint -pin_names [dict get $groups east_scan] -region right:$spine_bottom-$spine_top
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2

# Swap in the scan flops
source flow/lib/scan.tcl
scan_swap_flops scan_en

# Save
write_db $::env(ROUTER_BUILD)/floorplan/router.odb
puts "floorplan: done"
