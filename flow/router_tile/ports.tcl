# Tile port buffers, after the ECO
# Setup repair may take out a port's buffer, and sign-off fails a port that meets logic with no buffer between.
# On the derivative the repair before routing took the buffer off col_in1_flit[64]. This stage puts a buffer
# back on each port that meets logic directly, on the routed and repaired tile, so that it changes the layout by
# those buffers and their nets alone; the top is laid out on the tile's views from before it and takes the new
# views in an ECO of its own.

source flow/router_tile/setup.tcl
read_db $build/eco/router_tile.odb
set block [ord::get_db_block]
set reports $build/ports
file mkdir $reports
remove_fillers

global_route -start_incremental
set kept {}
foreach inst [$block getInsts] {
  dict set kept [$inst getName] 1
}
set restored {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} { incr logic }
  }
  if {$logic == 0} continue
  set port [get_ports [$bterm getName]]
  # Drive an input's fan-out with a BUFx6f: the BUFx4 took 46 ps to drive the five loads of row_in5_output[1]
  # and left that port 2.5 ps short at sign-off
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets -of_objects $port] \
      -buffer_name input_kept -net_name input_kept
  } else {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $port -buffer_name output_kept -net_name output_kept
  }
  puts "ports: buffer put back on [$bterm getName]"
  lappend restored $net
}
puts "ports: [llength $restored] port buffers put back"

# Place the new buffers among the fixed cells and route their nets
foreach inst [$block getInsts] {
  if {[dict exists $kept [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose
foreach inst [$block getInsts] {
  if {[dict exists $kept [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $reports/drc.rpt -verbose 1
set file [open $reports/drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
if {$violations > 0} {
  error "ports: detailed route left $violations violations"
}
puts "ports: detailed route left no violation"
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db $reports/router_tile.odb
write_def $reports/router_tile.def
puts "ports: wrote $reports/router_tile.odb"
