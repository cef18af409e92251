# Abstract and timing view read back with a netlist

source [file dirname [info script]]/libraries.tcl
set macro $::env(CHECK_MACRO)
set corner $::env(CHECK_CORNER)
set netlist $::env(CHECK_NETLIST)
set design $::env(CHECK_DESIGN)
puts "check: $macro abstract and $corner view with $design"
foreach file [list $::env(CHECK_LEF) $::env(CHECK_LIB) $netlist] { show_input $file }

# Read the abstract
read_cell_lefs
read_lef $::env(CHECK_LEF)
set master [[ord::get_db] findMaster $macro]
if {$master eq "NULL"} { stop "$::env(CHECK_LEF) holds no macro $macro" }
set lef_pins {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  lappend lef_pins [$term getName]
}
puts "check: abstract of $macro, [llength $lef_pins] signal pins, [expr {[$master getWidth] / 1000.0}] by [expr {[$master getHeight] / 1000.0}] um"

# Read the timing view
read_cell_libraries $corner
read_liberty $::env(CHECK_LIB)
set cell [get_lib_cells -quiet */$macro]
if {[llength $cell] != 1} { stop "$::env(CHECK_LIB) holds [llength $cell] cells named $macro" }
set lib_pins {}
foreach port [get_lib_pins -of_objects $cell] {
  set name [get_property $port name]
  if {[$port is_bus]} continue
  lappend lib_pins $name
}
puts "check: timing view of $macro, [llength $lib_pins] pins"

# Compare the pins of both views
set only_lef [lmap pin $lef_pins { if {$pin in $lib_pins} continue; set pin }]
set only_lib [lmap pin $lib_pins { if {$pin in $lef_pins} continue; set pin }]
if {[llength $only_lef] || [llength $only_lib]} {
  stop "pins differ: [llength $only_lef] only in the abstract ([lrange $only_lef 0 4]), [llength $only_lib] only in the timing view ([lrange $only_lib 0 4])"
}

# Count the instances that the netlist names, by their cell
set expected 0
set expected_macros 0
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {[regexp {^\s+(\S+)\s+(\S+)\s+\(} $line -> master_name instance]} {
    incr expected
    if {$master_name eq $macro} { incr expected_macros }
  }
}
close $file

# Link the netlist to both views
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
set linked [llength [$block getInsts]]
set macros [llength [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] ne $macro} continue; set inst }]]
puts "check: $design links $linked instances, $macros of them $macro; the netlist names $expected and $expected_macros"
if {$linked != $expected || $macros != $expected_macros} { stop "the linked design does not hold every instance of the netlist" }
if {$macros != $::env(CHECK_MACRO_COUNT)} { stop "$macros instances of $macro, not $::env(CHECK_MACRO_COUNT)" }

# Check every instance pin against the timing view
foreach inst [get_cells -filter "ref_name == $macro"] {
  set pins [llength [get_pins -of_objects $inst]]
  if {$pins != [llength $lib_pins]} { stop "[get_full_name $inst] has $pins pins, its view [llength $lib_pins]" }
}

# Time the design on the views
# The clocks and port delays are only a harness to run the timer, so the figures are no sign-off slack.
foreach {clock period} $::env(CHECK_CLOCKS) {
  create_clock -name $clock -period $period [get_ports $clock]
  set_propagated_clock [get_clocks $clock]
}
set groups {}
foreach clock [dict keys $::env(CHECK_CLOCKS)] { lappend groups -group [get_clocks $clock] }
set_clock_groups -asynchronous {*}$groups
set clocks [get_ports [dict keys $::env(CHECK_CLOCKS)]]
set_input_delay 0 -clock [lindex [dict keys $::env(CHECK_CLOCKS)] 0] [lmap port [all_inputs] { if {$port in $clocks} continue; set port }]
set_output_delay 0 -clock [lindex [dict keys $::env(CHECK_CLOCKS)] 0] [all_outputs]
report_checks -path_delay max -format end -group_path_count 3
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {abs($setup) > 1e20 || abs($hold) > 1e20} { stop "no path through the views is timed" }
puts [format "check: worst slack through the views at %s, setup %.1f ps, hold %.1f ps" $corner \
  [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]

# Time the bounded pins with the chip constraints
# A bounded pin must carry no check in the view, since a setup time there would count against the bound and
# a hold time would ask for one that the pin does not have.
if {[info exists ::env(CHECK_CHIP_SDC)]} {
  show_input $::env(CHECK_CHIP_SDC)
  set router_instance u_$macro
  read_sdc $::env(CHECK_CHIP_SDC)
  foreach pin $::env(CHECK_BOUNDED_PINS) {
    set target [get_pins -quiet $router_instance/$pin]
    if {$target eq ""} { stop "no pin $router_instance/$pin" }
    if {[llength [find_timing_paths -to $target -path_delay min]]} { stop "$pin has a hold check in the view" }
    set path_end [lindex [find_timing_paths -to $target -path_delay max] 0]
    if {$path_end eq "" || ![$path_end is_path_delay]} { stop "$pin has no bound in $::env(CHECK_CHIP_SDC)" }
    set margin [sta::time_sta_ui [$path_end margin]]
    if {$margin != 0} { stop [format "%s has a setup check of %.1f ps in the view" $pin $margin] }
    puts [format "check: %s bounded to %.1f ps by the chip constraints, with no check in the view" $pin \
      [sta::time_sta_ui [$path_end data_required_time]]]
  }
}
puts "check: PASS, $macro views at $corner"
