# Tile congestion map

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(TILE_DEF)

# Route again with the stage's layers and adjustment
# The router of the flow keeps its grid to itself, so the map is the open global router's view of the same
# placement, not the stage's own route.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -allow_congestion

# Show the congestion over the die
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
set block [ord::get_db_block]
set side [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
save_image -area [list -2 -2 [expr {$side + 2}] [expr {$side + 2}]] -width 1200 $::env(TILE_PICTURE)
puts "congestion: wrote $::env(TILE_PICTURE)"
exit
