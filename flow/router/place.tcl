# Router top placement

# Read the grid
read_db $::env(ROUTER_BUILD)/grid/router.odb
source [file dirname [info script]]/setup.tcl
read_sdc $::env(ROUTER_SDC)
set_routing_layers -signal M2-M7 -clock M2-M7

# Tool settings, where the make include names them
if {[info exists ::env(ROUTER_TOOL_SETTINGS)]} {
  source $::env(ROUTER_TOOL_SETTINGS)
}

# Place the top's cells
global_placement -timing_driven -density 0.6
estimate_parasitics -placement

# Repair slew, capacitance and long wires, then timing
repair_design
detailed_placement
repair_timing -setup
detailed_placement
check_placement

# Count the cells by band
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set spine_bottom 1e12
set spine_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "router_tile"} continue
  set box [$inst getBBox]
  if {[$box yMin] > [[$block getDieArea] yMax] / 2} {
    set spine_top [expr {max($spine_top, [$box yMin])}]
  } else {
    set spine_bottom [expr {min($spine_bottom, [$box yMax])}]
  }
}
set spine_cells 0
set other_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
  if {$y >= $spine_bottom && $y <= $spine_top} { incr spine_cells } else { incr other_cells }
}
puts "place: $spine_cells cells in the spine band, $other_cells outside it"

# Report timing at the slow corner
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max
report_design_area

write_db $::env(ROUTER_BUILD)/place/router.odb
write_def $::env(ROUTER_BUILD)/place/router.def
puts "place: done"
