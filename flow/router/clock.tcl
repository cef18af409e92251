# Router top clock tree

# Read the scan chains
read_db $::env(ROUTER_BUILD)/scan/router.odb
source [file dirname [info script]]/setup.tcl

# Add the fast corner
read_fast_corner
read_sdc $::env(ROUTER_SDC)
set_routing_layers -signal M2-M7 -clock M2-M7

# Time the shift paths
# The functional constraints hold scan_en at 0, which hides the scan inputs of the flops. The flow frees it,
# so that repair sees the chains' hold, which sign-off checks in the shift mode.
unset_case_analysis [get_ports scan_en]

# Tool settings, where the make include names them
if {[info exists ::env(ROUTER_TOOL_SETTINGS)]} {
  source $::env(ROUTER_TOOL_SETTINGS)
}

# Read the tile's clock insertion delay from its views
# The tree builder balances the tile clock pins against the top's registers by this delay, which the view
# gives as the clock tree path of its clk pin. The first entry is the one for the sharpest clock edge.
foreach {corner view} [list SS $::env(TILE_LIB) FF $::env(TILE_LIB_FAST)] {
  set file [open $view]
  set text [read $file]
  close $file
  if {![regexp {max_clock_tree_path\s*;\s*cell_rise\([^)]*\)\s*\{[^\}]*values\(\s*\"([-0-9.]+)} $text -> insertion]} {
    error "clock: the tile's $corner view gives no clock tree path"
  }
  dict set tile_insertion $corner $insertion
  puts "clock: tile clock insertion delay $insertion ps at $corner"
}

# Build the tree
# Clock wires are estimated by the kit's extraction rules, which the tool settings read, so that the tree is
# balanced against the tiles as it will be extracted. With clock wires estimated on M5 instead, the tree
# balanced the tiles' registers with the top's at the clock stage and put them about 55 ps earlier on the
# extracted wires, which the link inputs into the tiles could not absorb.
puts "clock: building the tree"
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 20
set_propagated_clock [all_clocks]

# Move the port budgets onto the tree
read_clocked_constraints
estimate_parasitics -placement

# Report the tree against the tiles
# A tile's registers see its clock pin's arrival plus the insertion delay of its view.
proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock: no arrival of clk at $pin"
  }
  expr {($early + $late) / 2}
}
proc report_tile_balance {stage} {
  global tile_insertion
  foreach corner {SS FF} {
    set registers [mean_clock_arrival clk $corner]
    set tiles [lmap pin [get_pins u_tile*/clk] { expr {[pin_arrival $pin $corner] + [dict get $tile_insertion $corner]} }]
    puts [format "clock: %s at %s: top registers at %.1f ps mean, tile registers at %.1f to %.1f ps" \
      $stage $corner $registers [tcl::mathfunc::min {*}$tiles] [tcl::mathfunc::max {*}$tiles]]
  }
}
report_tile_balance "tree"
report_clock_skew -digits 1
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

# Repair setup at the slow corner, with scan shift off
# A shift path runs at the shift clock's 10 ns, so it is left out of setup repair at 676 ps.
puts "clock: repairing setup"
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
unset_case_analysis [get_ports scan_en]

# Repair hold at both corners
# The 5 ps margin covers the gap between the top timed with the tile views and timed flat.
puts "clock: repairing hold"
repair_timing -hold -hold_margin 5

# Legalize
detailed_placement
check_placement

# Report clocked timing, setup with scan shift off
estimate_parasitics -placement
report_tile_balance "repaired"
set reports $::env(ROUTER_BUILD)/clock
report_clock_skew -digits 1
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_tns
report_checks -path_delay max -scenes SS -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
report_tns -min
report_design_area
report_checks -path_delay min -scenes {SS FF} -group_path_count 20 -digits 1 > $reports/hold.rpt
report_clock_skew -digits 1 > $reports/clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

write_db $reports/router.odb
write_def $reports/router.def
puts "clock: done"
