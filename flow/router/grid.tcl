# Router top power grid

# Read the floorplan
read_db $::env(ROUTER_BUILD)/floorplan/router.odb
source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the channels
set channels [tile_channels]
puts "grid: [llength $channels] channels"

# Keep the channels free of straps
# pdngen leaves out straps where a routing blockage lies, so blockages are laid over the channels on
# the strap layers for the build and removed afterwards, to leave the channels to the signals.
set die [$block getDieArea]
set blockages {}
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  foreach name {M5 M7} {
    lappend blockages [odb::dbObstruction_create $block [$tech findLayer $name] $x1 [$die yMin] $x2 [$die yMax]]
  }
  lappend blockages [odb::dbObstruction_create $block [$tech findLayer M6] $x1 $y1 $x2 $y2]
}

# Rails and spine straps
# The straps land on every tile's M6 supply pins and carry the bumps' current down from M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 0.5

# Bump grid on M8 and M9
# Bump (i, j) sits at (25 + 50i, 25 + 50j) um from the die's corner. VDD and VSS straps alternate every
# 5 um, so that each 20 um pad covers two straps of its own rail.
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set m9_offset [expr {fmod(16.7 - $core_x + 100.0, 10.0)}]
set m8_offset [expr {fmod(16.7 - $core_y + 100.0, 10.0)}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset $m9_offset -starts_with POWER

# Vias
# Cut pitches above M6 keep the kit's via spacing, which the default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the M7 straps to the tiles' M6 pins
# A build's settings may keep the core grid a halo away from the tiles, so that no margin strap ends just short
# of a tile's edge.
set tile_halo {}
if {[info exists ::env(ROUTER_SETTINGS)] && $::env(ROUTER_SETTINGS) ne ""} {
  source $::env(ROUTER_SETTINGS)
}
define_pdn_grid -name tile -macro -cells router_tile -voltage_domains CORE \
  {*}[expr {[llength $tile_halo] ? [list -halo $tile_halo] : {}}]
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

pdngen

# Free the channels again
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

# Check
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(ROUTER_BUILD)/grid/router.odb
puts "grid: done"
