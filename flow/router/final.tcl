# Router top final timing

# Read the routed layout
# The ECO's, unless the make include names another stage's folder
read_db [expr {[info exists ::env(ROUTER_FINAL_FROM)] ? $::env(ROUTER_FINAL_FROM) : "$::env(ROUTER_BUILD)/eco"}]/router.odb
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

# Settings that a derivative may change in its own file
# The final timing extracts with the router's own extraction, unless the settings name openroad.
set final_extractor {}
if {[info exists ::env(ROUTER_SETTINGS)] && $::env(ROUTER_SETTINGS) ne ""} {
  source $::env(ROUTER_SETTINGS)
}

# Extract the wires, or fall back on the global routes where shorts stop extraction
# With openroad named, the DEF of the layout is extracted as sign-off extracts it. The router's own extraction
# read the clock trunk with up to 11% less capacitance than sign-off, so this report read +0.22 ps where
# sign-off read -4.0 ps (the derivative's first sign-off).
if {$final_extractor eq "openroad"} {
  set ::env(EXTRACT_DEF) $reports/router.def
  set ::env(EXTRACT_LEFS) [list $::env(TILE_LEF)]
  set ::env(EXTRACT_SPEF) $reports/router.spef
  exec openroad -no_init -no_splash -threads 4 -exit flow/lib/extract.tcl > $reports/extract.log 2>@1
  read_spef $reports/router.spef
} elseif {[catch {extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules} message]} {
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
