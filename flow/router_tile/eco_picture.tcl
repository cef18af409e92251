# Tile ECO picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(TILE_DEF)

# Show cells and the upper straps only
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M6" visible true

# Mark the input units and the cells that the ECO copied in
select -type Inst -name "u_input*" -highlight 1
select -type Inst -name "eco_*" -highlight 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set side [expr {double([[$block getDieArea] dx]) / $dbu}]
save_image -area [list -2 -2 [expr {$side + 2}] [expr {$side + 2}]] -width $::env(PICTURE_WIDTH) $::env(TILE_PICTURE)
puts "picture: wrote $::env(TILE_PICTURE)"
exit
