# Netlist and extraction read together

source [file dirname [info script]]/libraries.tcl
set design $::env(CHECK_DESIGN)
set corner $::env(CHECK_CORNER)
set netlist $::env(CHECK_NETLIST)
set spef $::env(CHECK_SPEF)
puts "check: $design netlist with [file tail $spef]"
foreach file [list $netlist $spef] { show_input $file }

# Link the netlist at this corner
read_cell_libraries $corner
foreach library [split [expr {[info exists ::env(CHECK_MACRO_LIBS)] ? $::env(CHECK_MACRO_LIBS) : ""}]] {
  show_input $library
  read_liberty $library
}
read_verilog $netlist
link_design $design

# Read the wires, keeping every message
# Any message of read_spef names a net or pin that the netlist lacks, so none is allowed.
sta::redirect_string_begin
set failed [catch {read_spef $spef} error]
set messages [string trim [sta::redirect_string_end]]
if {$failed} { stop "read_spef: $error" }
if {$messages ne ""} {
  set lines [split $messages "\n"]
  foreach line [lrange $lines 0 9] { puts "check: $line" }
  stop "read_spef gave [llength $lines] lines of messages"
}

# Count the drivers left without wires
# A driver with no load has no wire, so no SPEF names its net, and it is listed apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers.\n(.*)$} $annotation \
        -> listed unannotated_list partial partial_list]} {
  stop "no annotation summary from report_parasitic_annotation"
}
set unannotated 0
set unloaded 0
foreach name [split [string trim $unannotated_list] "\n"] {
  set name [string trim $name]
  if {$name eq ""} continue
  set pin [get_pins -quiet $name]
  set others 1
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    set others 0
    if {$net ni {"" NULL}} {
      set others [expr {[llength [get_pins -quiet -of_objects $net]] - 1 + [llength [get_ports -quiet -of_objects $net]]}]
    }
  }
  if {$others == 0} {
    incr unloaded
  } else {
    incr unannotated
    if {$unannotated <= 10} { puts "check: no wire on $name" }
  }
}
puts "check: $listed drivers unannotated, $unloaded of them without a load, $partial partly annotated"
if {$unannotated + $partial > 0} { stop "[expr {$unannotated + $partial}] drivers with loads lack parasitics" }
puts "check: PASS, $design netlist with [file tail $spef]"
