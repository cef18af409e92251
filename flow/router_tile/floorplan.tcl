# Tile floorplan

source flow/router_tile/setup.tcl
source flow/lib/scan.tcl

read_verilog $build/synth/router_tile.v
link_design router_tile
read_sdc constraints/router_tile.func.sdc

# Sum the synthesized area and the growth of the scan twins
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set synth_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set synth_area [expr {$synth_area + $area}]
  if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> size flavour]} {
    set twin [$db findMaster SDFHx${size}_$flavour]
    set scan_growth [expr {$scan_growth + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
  }
}

# Derive the side at 64% of the final area
# The die side is rounded up to 2.16 um, on which rows, sites and the pin layers' tracks all repeat, so that
# mirrored copies at the top keep their pins on the top's tracks.
# The allowance over the scan netlist covers the clock tree, taps, hold buffers and timing repair.
set final_area [expr {($synth_area + $scan_growth) * $allowance}]
set row 0.27
set margin 0.54
set mirror_pitch 2.16
set die_side [expr {ceil((sqrt($final_area / 0.64) + 2 * $margin) / $mirror_pitch) * $mirror_pitch}]
set core_side [expr {$die_side - 2 * $margin}]
puts [format "floorplan: synthesized %.0f um2, scan twins +%.0f um2, final estimate %.0f um2 (x %.2f)" \
  $synth_area $scan_growth $final_area $allowance]
puts [format "floorplan: core %.2f um square, die %.2f um square" $core_side $die_side]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# Place taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Swap in the scan flops
scan_swap_flops scan_en

# Report the start
report_design_area
file mkdir $build/floorplan
write_db $build/floorplan/router_tile.odb
