# Tile abstract and timing views

source flow/router_tile/setup.tcl
read_db $build/place/router_tile.odb
read_sdc $build/views/router_tile.view.sdc
estimate_parasitics -placement

# Write the timing view of this corner
write_timing_model -library_name router_tile_$corner $build/views/router_tile_$corner.lib
puts "views: wrote $build/views/router_tile_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/router_tile.lef
  puts "views: wrote $build/views/router_tile.lef"
}
