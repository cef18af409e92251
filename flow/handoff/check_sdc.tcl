# Stand-alone constraints read back

source [file dirname [info script]]/libraries.tcl
set design $::env(CHECK_DESIGN)
set netlist $::env(CHECK_NETLIST)
set sdc $::env(CHECK_SDC)
set reports $::env(CHECK_REPORTS)
puts "check: $design constraints [file tail $sdc]"
foreach file [list $netlist $sdc] { show_input $file }

# Refuse a file that sources another
set file [open $sdc]
set lines [split [read $file] "\n"]
close $file
foreach line $lines {
  if {[regexp {^\s*source\s} $line]} { stop "$sdc sources another file: $line" }
}

# Link the netlist at the slow corner
read_cell_libraries SS
foreach library [split [expr {[info exists ::env(CHECK_MACRO_LIBS)] ? $::env(CHECK_MACRO_LIBS) : ""}]] {
  show_input $library
  read_liberty $library
}
read_verilog $netlist
link_design $design

# Read the constraints, keeping every message
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} error]
set messages [string trim [sta::redirect_string_end]]
if {$failed} { stop "read_sdc: $error" }
if {$messages ne ""} {
  set found [split $messages "\n"]
  foreach line [lrange $found 0 9] { puts "check: $line" }
  stop "read_sdc gave [llength $found] lines of messages"
}

# Write them again and compare, so that no line was lost on the way
file mkdir $reports
set again $reports/[file tail $sdc]
write_sdc -no_timestamp $again
set file [open $again]
set written [split [read $file] "\n"]
close $file
set kept [lmap line $lines { if {[string match "#*" $line] || $line eq ""} continue; set line }]
set rewritten [lmap line $written { if {[string match "#*" $line] || $line eq ""} continue; set line }]
foreach old $kept new $rewritten {
  if {$old ne $new} { stop "written again, the constraints differ: '$old' became '$new'" }
}
puts "check: [llength $kept] constraints read and written again unchanged, [llength [all_clocks]] clocks"
puts "check: PASS, $design constraints [file tail $sdc]"
