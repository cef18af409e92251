# Tile final reports and views

source flow/router_tile/setup.tcl
# The ECO's layout, unless the make include names another stage's database and folder
if {[info exists ::env(TILE_FINAL_DB)]} {
  read_db $::env(TILE_FINAL_DB)
  set final $::env(TILE_FINAL_DIR)
} else {
  read_db $build/eco/router_tile.odb
  set final $build/final
}
set ::clock_tree_built 1
file mkdir $final

# Write the layout once, before extraction
if {$corner eq "SS"} {
  write_db $final/router_tile.odb
  write_def $final/router_tile.def
  write_verilog $final/router_tile.v
  puts "final: wrote $final/router_tile.def and the netlist"
}

# Extract the wires
if {$final_extractor eq "openroad"} {
  # Extract as sign-off does, from a DEF of the layout
  # The router's own extraction read the top's clock trunk with up to 11% less capacitance than sign-off,
  # and this tile's worst output at -0.8 ps where sign-off's parasitics gave +3.4 ps in the same timer.
  write_def $final/extract_$corner.def
  set ::env(EXTRACT_DEF) $final/extract_$corner.def
  set ::env(EXTRACT_LEFS) {}
  set ::env(EXTRACT_SPEF) $final/router_tile_$corner.spef
  exec openroad -no_init -no_splash -threads 4 -exit flow/lib/extract.tcl > $final/extract_$corner.log 2>@1
  file delete $final/extract_$corner.def
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $final/router_tile_$corner.spef
}
read_spef $final/router_tile_$corner.spef

# Write the views from the constraints without driving cells
# The driving cell of the clock port would otherwise count in every arc of the timing view.
read_sdc $build/views/router_tile.view.sdc
write_timing_model -library_name router_tile_$corner $final/router_tile_$corner.lib
puts "final: wrote $final/router_tile_$corner.lib"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $final/router_tile.lef
  puts "final: wrote $final/router_tile.lef"
}

# Report timing with the functional constraints
read_sdc constraints/router_tile.func.sdc
puts "final: timing at $corner"
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_design_area
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $final/setup_$corner.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $final/hold_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $final/electrical_$corner.rpt

# Report slew, load and fanout with the shift constraints too, which time the scan_en tree
read_sdc constraints/router_tile.shift.sdc
report_check_types -max_slew -max_capacitance -max_fanout -violators > $final/electrical_shift_$corner.rpt
