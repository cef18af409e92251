# Router abstract, timing view and extraction of one corner

source [file dirname [info script]]/libraries.tcl
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_VIEWS)
puts "views: router at $corner into $views"

# Read the final layout with the tile's abstract and its view of this corner
foreach file [list $::env(HANDOFF_TILE_LEF) $::env(HANDOFF_TILE_LIB) $::env(HANDOFF_TOP_DEF) $::env(HANDOFF_VIEW_SDC)] {
  show_input $file
}
read_cell_lefs
read_lef $::env(HANDOFF_TILE_LEF)
read_cell_libraries $corner
read_liberty $::env(HANDOFF_TILE_LIB)
read_def $::env(HANDOFF_TOP_DEF)

# Extract the wires with the kit's layer resistances, which its technology LEF lacks
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/router_$corner.spef
read_spef $views/router_$corner.spef
puts "views: wrote $views/router_$corner.spef"

# Write the timing view from the constraints without driving cells
# A driving cell on the clock port would count its delay in every arc of the view, where the chip's own tree
# drives that pin, and on a data port it would fix the input slew that the view's tables take as an index.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name router_$corner $views/router_$corner.lib
puts "views: wrote $views/router_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/router.lef
  puts "views: wrote $views/router.lef"
}
