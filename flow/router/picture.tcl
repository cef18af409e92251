# Router top picture

# Read the layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)
read_def $::env(PICTURE_DEF)

# Draw the tiles, cells and signal wires over the rails, leaving out the M8 and M9 bump grid
set options {}
foreach layer {M8 M9 V7 V8 Pad} {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
save_image -resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}] {*}$options $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
