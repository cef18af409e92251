# Tile pin placement

source flow/router_tile/setup.tcl
read_db $build/power/router_tile.odb
read_sdc constraints/router_tile.func.sdc

set block [ord::get_db_block]
set side [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
set half [expr {$side / 2}]

# Port bits whose names match any of the patterns
proc tile_ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach pattern $args {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  return $names
}

# Outer edge, one half for each link, or the regions that the settings give
if {[llength $link_pin_regions]} {
  foreach {pattern first last} $link_pin_regions {
    set begin [expr {$first * $side}]
    set end [expr {$last * $side}]
    puts [format "pins: %s on the outer edge from %.2f to %.2f um" $pattern $begin $end]
    set_io_pin_constraint -region top:$begin-$end -pin_names [tile_ports $pattern]
  }
} else {
  set_io_pin_constraint -region top:0-$half -pin_names [tile_ports link0_*]
  set_io_pin_constraint -region top:$half-$side -pin_names [tile_ports link1_*]
}

# Row buses, within about 30 um of the spine corner
set_io_pin_constraint -region left:0-36 -pin_names [tile_ports \
  row_in0_* row_in2_* row_in4_* row_in6_* \
  row_credit_out0_* row_credit_out2_* row_credit_out4_* row_credit_out6_* \
  row_out0_* row_credit_in0_* row_credit_in1_* row_credit_in2_* row_credit_in3_*]
set_io_pin_constraint -region right:0-36 -pin_names [tile_ports \
  row_in1_* row_in3_* row_in5_* row_in7_* \
  row_credit_out1_* row_credit_out3_* row_credit_out5_* row_credit_out7_* \
  row_out1_* row_credit_in4_* row_credit_in5_* row_credit_in6_* row_credit_in7_*]

# Scan pins beside their chains
# The stitching walks chain c up and down about the eighth of the core width above these pins.
for {set chain 0} {$chain < 8} {incr chain} {
  set begin [expr {$chain * $side / 8}]
  set end [expr {($chain + 1) * $side / 8}]
  set_io_pin_constraint -region bottom:$begin-$end -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}

# Spine edge, column channels to the output units
set_io_pin_constraint -region bottom:0-$half -pin_names [tile_ports \
  col_in0_* col_in2_* col_credit_out0_* col_credit_out2_*]
set_io_pin_constraint -region bottom:$half-$side -pin_names [tile_ports \
  col_in1_* col_in3_* col_credit_out1_* col_credit_out3_*]

# Spine edge, the rest
set_io_pin_constraint -region bottom:* -pin_names [tile_ports \
  col_out* col_credit_in* congestion_in* occupancy_out* cfg_* count_* \
  clk rst_n tile_index* port_enable scan_en]

# Keep to layers whose tracks repeat within the tile's side
# The side is a multiple of 2.16 um (rows and the M2 and M4 pitches) and of 0.432 um (sites and the M3 and M5
# pitches), so pins on these layers stay on the top's tracks in every mirrored orientation. M6 would need 8.64 um.
# The pins on the north and south edges use M5 alone. The tile's M3 and M5 tracks sit at offsets that differ by
# 3 nm modulo 6 nm, so a mirrored tile can bring the pins of only one of the two onto the top's tracks.
place_pins -hor_layers {M2 M4} -ver_layers {M5}

file mkdir $build/pins
write_db $build/pins/router_tile.odb
