# Router top final timing

# Read the routed layout
read_db $::env(ROUTER_BUILD)/eco/router.odb
source [file dirname [info script]]/setup.tcl
read_fast_corner
read_clocked_constraints
set reports $::env(ROUTER_BUILD)/final

# Tool settings, where the make include names them
if {[info exists ::env(ROUTER_TOOL_SETTINGS)]} {
  source $::env(ROUTER_TOOL_SETTINGS)
}

# Write the layout and netlist
write_def $reports/router.def
write_verilog $reports/router.v

# Extract the wires, or fall back on the global routes where shorts stop extraction
if {[catch {extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "final: no extraction ($message), timing on the global routes"
  estimate_parasitics -global_routing
} else {
  write_spef $reports/router.spef
}

# Read the constraints again on the extracted wires
# The reference pin of the port budgets is the register nearest the mean clock arrival when the constraints
# are read. Read on the estimated wires only, this report gave -1.8 ps where sign-off read -26.8 ps on the
# link inputs (sign-off run 3).
read_clocked_constraints

# Report timing, setup at the slow corner and hold at both
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_tns
report_checks -path_delay max -scenes SS -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
report_tns -min
report_clock_skew -digits 1
report_checks -path_delay min -scenes {SS FF} -group_path_count 20 -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area

puts "final: done"
