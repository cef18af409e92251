# Tile layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(TILE_DEF)

# Show cells, straps and pins without the rails
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M6" visible true

# Colour the units
select -type Inst -name "u_input*" -highlight 0
select -type Inst -name "g_row_buffer*" -highlight 1
select -type Inst -name "u_subswitch*" -highlight 2
select -type Inst -name "u_output*" -highlight 3

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set side [expr {double([[$block getDieArea] dx]) / $dbu}]
save_image -area [list -2 -2 [expr {$side + 2}] [expr {$side + 2}]] -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}] $::env(TILE_PICTURE)
puts "picture: wrote $::env(TILE_PICTURE)"
exit
