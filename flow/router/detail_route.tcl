# Router top detailed route

# Read the global route
read_db $::env(ROUTER_BUILD)/global_route/router.odb
source [file dirname [info script]]/setup.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set reports $::env(ROUTER_BUILD)/detail_route

# Route
puts "detail_route: routing"
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Fill the rows, so that every n-well reaches a tap
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

# Count the violations left
set violations 0
set file [open $reports/drc.rpt]
while {[gets $file line] >= 0} {
  if {[string match violation* [string trim $line]]} { incr violations }
}
close $file
puts "detail_route: $violations violations left"

write_db $reports/router.odb
write_def $reports/router.def
puts "detail_route: done"
