# Stand-alone constraints of one level and mode

source [file dirname [info script]]/libraries.tcl
set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)
set sdc constraints/$design.$mode.sdc
set output $::env(HANDOFF_SDC)
puts "sdc: $design in $mode mode"

# Read the routed netlist and its wires at the slow corner
foreach file [list $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $sdc] { show_input $file }
read_cell_libraries SS
foreach library [split [expr {[info exists ::env(HANDOFF_MACRO_LIBS)] ? $::env(HANDOFF_MACRO_LIBS) : ""}]] {
  show_input $library
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints as on a layout with its clock tree
# The port budgets then name the reference pin at the mean clock arrival, which write_sdc keeps, and the
# written file no longer needs the sign-off command's procedures that the constraints source.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $output
puts "sdc: wrote $output"

# Report the reference pins, and the worst slack as a record of the reading
foreach chosen [lsort [array names ::clock_arrival::chosen]] {
  puts "sdc: port budgets of [lindex [split $chosen ,] 0] count from [lindex [split $chosen ,] 1]"
}
puts "sdc: worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps at SS"
