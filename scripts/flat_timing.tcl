# Router timing through the tiles

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set platform $::env(FLOW_HOME)/platforms/asap7
set sdc constraints/router.$mode.sdc
file mkdir $reports
puts "flat: router in $mode mode at $corner"

# Stop with the reason
proc stop {message} {
  puts "flat: FAIL, $message"
  exit 1
}

# Give an input's date, or stop without it
proc show_input {file} {
  if {![file readable $file]} { stop "missing input $file" }
  puts "flat: input $file of [clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S}]"
}

# Pick a level's extraction for this corner
# A level whose flow extracts once has a single SPEF, which then stands for both corners.
proc corner_spef {folder design corner} {
  set own $folder/${design}_$corner.spef
  if {[file exists $own]} {
    show_input $own
    return $own
  }
  set found [glob -nocomplain $folder/$design*.spef]
  if {[llength $found] != 1} { stop "no single extraction of $design in $folder (found [llength $found])" }
  show_input $found
  puts "flat: note, $design has one extraction, [file tail $found], used at $corner as at every corner"
  return [lindex $found 0]
}

# Check the inputs
set top_netlist $::env(FLAT_TOP_FINAL)/router.v
set tile_netlist $::env(FLAT_TILE_FINAL)/router_tile.v
foreach file [list $top_netlist $tile_netlist $sdc] { show_input $file }
set top_spef [corner_spef $::env(FLAT_TOP_FINAL) router $corner]
set tile_spef [corner_spef $::env(FLAT_TILE_FINAL) router_tile $corner]

# Read the cells of this corner, every threshold voltage
# The kit ships a second SIMPLE_RVT_FF release, so each group is named by its date code.
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set library [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib*]
    if {[llength $library] != 1} { stop "no $group $vt library at $corner" }
    read_liberty $library
  }
}

# Link the top with the tile's netlist
# No Liberty view of the tile is read, so each instance links to the netlist module.
read_verilog $tile_netlist
read_verilog $top_netlist
link_design router
set tiles {}
for {set index 0} {$index < 8} {incr index} {
  set tile [get_cells -quiet u_tile$index]
  if {$tile eq "" || [get_property $tile ref_name] ne "router_tile"} { stop "u_tile$index is not a router_tile" }
  if {[get_property $tile is_hierarchical] != 1} { stop "u_tile$index links to a leaf cell, not the netlist" }
  lappend tiles u_tile$index
}

# Read the wires of both levels
read_spef $top_spef
foreach tile $tiles {
  puts "flat: reading $tile_spef into $tile"
  read_spef -path $tile $tile_spef
}

# Count the drivers left without wires
# A driver with no load has no wire, so no SPEF names its net, and it is listed apart. The report lists
# each partly annotated driver with its unannotated loads indented below it.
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
    if {$unannotated <= 20} { puts "flat: no wire on $name" }
  }
}
set shown 0
foreach line [split $partial_list "\n"] {
  if {[regexp {^ (\S+)$} $line -> name] && [incr shown] <= 20} { puts "flat: part of the wire missing on $name" }
}
incr unannotated $partial
puts "flat: $listed drivers unannotated, $unloaded of them without a load, $partial partly annotated"
if {$unannotated > 0} { stop "$unannotated drivers with loads lack parasitics" }

# Read the constraints as the flow does after the clock tree
# The mean clock arrival of the port budgets then counts the tiles' registers too.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
foreach chosen [array names ::clock_arrival::chosen] {
  puts "flat: port budgets of [lindex [split $chosen ,] 0] count from [lindex [split $chosen ,] 1]"
}

# Report slack
set figures {}
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]
  lappend figures [format "%s_wns %.1f %s_tns %.1f %s_failing %d" $check $worst $check $total $check $failing]
  set paths [lrange [find_timing_paths -path_delay $side -group_path_count 10 -sort_by_slack] 0 9]
  set report $reports/${mode}_${corner}_$check.rpt
  sta::redirect_file_begin $report
  sta::report_line "Ten worst $check paths, $mode mode at $corner, across the router and its eight tiles"
  sta::report_path_ends $paths
  sta::redirect_file_end
  puts "flat: wrote $report"
}

# Give the result line
puts "flat: result $mode $corner [join $figures { }] unannotated $unannotated"
