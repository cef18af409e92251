# Router abstract, timing view and extraction of one corner

source [file dirname [info script]]/libraries.tcl
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_VIEWS)
puts "views: router at $corner into $views"

# Read the final layout with the tile's abstract and its view of this corner
foreach file [list $::env(HANDOFF_TILE_LEF) $::env(HANDOFF_TILE_LIB) $::env(HANDOFF_TOP_DEF) $::env(HANDOFF_VIEW_SDC) \
  $::env(HANDOFF_VIEW_RESETS)] {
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

# Read the constraints without driving cells
# A driving cell on the clock port would count its delay in every arc of the view, where the chip's own tree
# drives that pin, and on a data port it would fix the input slew that the view's tables take as an index.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_VIEW_SDC)
set_propagated_clock [all_clocks]

# Take each reset pin's bound from its own path, before the view's exceptions hide it
set reset_bounds {}
foreach {port synchronizer} {rst_n u_core_reset_sync ring_rst_n u_ring_reset_sync} {
  set ends [lsort -unique [lmap pin [get_fanout -from [get_ports $port] -endpoints_only -flat] { get_full_name $pin }]]
  set sample [lsort [lmap pin [get_pins $synchronizer.stage1*/D] { get_full_name $pin }]]
  if {$ends ne $sample} { stop "$port reaches [llength $ends] endpoints ([lrange $ends 0 2]), not $sample alone" }
  set path_end [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
  if {$path_end eq "" || ![$path_end is_path_delay]} { stop "$port has no bounded path to $sample" }
  set slack [sta::time_sta_ui [$path_end slack]]
  set inside [sta::time_sta_ui [expr {[$path_end data_arrival_time] + [$path_end margin]}]]
  puts [format "views: %s takes %.1f ps to %s at %s, so %.1f ps of its bound are left" $port $inside [join $sample] $corner $slack]
  lappend reset_bounds $port [expr {floor($slack)}] $inside
}

# Write the timing view
read_sdc $::env(HANDOFF_VIEW_RESETS)
write_timing_model -library_name router_$corner $views/router_$corner.lib
puts "views: wrote $views/router_$corner.lib"

# Write the abstract and the chip constraints once, with the slow corner
# The reset bounds of the slow corner are the smallest, so they hold at the faster corners too.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/router.lef
  puts "views: wrote $views/router.lef"
  set file [open $views/router.chip.sdc w]
  puts $file "# Router reset pins at chip level"
  puts $file ""
  puts $file "# Each reset pin is sampled only by its two-flop synchronizer, and the path from the pin is bounded to one"
  puts $file "# core period without clock latency and has no hold requirement. The timing view carries no check on"
  puts $file "# these pins, so bound your path to each of them with what the router leaves of the period at SS."
  puts $file "# Set router_instance to the router's instance before you read this file."
  foreach {port bound inside} $reset_bounds {
    puts $file [format "set_max_delay %.0f -ignore_clock_latency -to \[get_pins \$router_instance/%s\]" $bound $port]
  }
  close $file
  puts "views: wrote $views/router.chip.sdc"
}
