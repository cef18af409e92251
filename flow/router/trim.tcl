# Router top: hold buffer trim on the link inputs into the tiles, an ECO on the routed layout

# Why
# The top is timed with the tiles' views, and its port budgets count from the mean clock arrival of the top's own
# registers. Timed flat, through the tiles' netlists, the same budgets count from the mean of every register, the
# tiles' included, which the derivative's tree puts later at SS: flat timing read 16.1 ps less setup than sign-off
# on the link inputs into the tiles (local3_in_flit[59] into u_tile5: -10.4 ps flat, +5.75 ps on the views; run
# record Derivative at D = 4: tile outline after the repairs). Those inputs run through the top's hold buffers and
# have 12 to 30 ps of hold at FF on the views. This stage removes one of the top's hold buffers on each such
# input whose setup lies below the floor, where the hold left stays above its floor, and routes the joined net
# again. Flat hold counts from the later mean too, so it keeps at least the hold that the views show.

# Read the layout that the ECO wrote
set from $::env(ROUTER_TRIM_FROM)
read_db $from/router.odb
source [file dirname [info script]]/setup.tcl
read_fast_corner
read_clocked_constraints
set_routing_layers -signal M2-M7 -clock M2-M7
set reports $::env(ROUTER_BUILD)/trim
file mkdir $reports

# Tool settings, where the make include names them
if {[info exists ::env(ROUTER_TOOL_SETTINGS)]} {
  source $::env(ROUTER_TOOL_SETTINGS)
}

# Floors, from the derivative's own file
# setup_floor: setup (ps, SS, views) below which an input into a tile gets a trim; hold_floor: hold (ps, FF,
# views) that must stay after it; hold_cost: what a trim takes from hold at FF beyond the buffer's own delay there
# (its wire and the slew that the next cell sees).
foreach name {setup_floor hold_floor hold_cost} {
  if {[info exists $name]} { unset $name }
}
source $::env(ROUTER_TRIM_SETTINGS)
foreach name {setup_floor hold_floor hold_cost} {
  if {![info exists $name]} { error "trim: $::env(ROUTER_TRIM_SETTINGS) sets no $name" }
}

# Extract as sign-off does and read the constraints again on those wires
proc time_extracted {tag} {
  global reports
  write_def $reports/$tag.def
  set ::env(EXTRACT_DEF) $reports/$tag.def
  set ::env(EXTRACT_LEFS) [list $::env(TILE_LEF)]
  set ::env(EXTRACT_SPEF) $reports/$tag.spef
  exec openroad -no_init -no_splash -threads 4 -exit flow/lib/extract.tcl > $reports/extract_$tag.log 2>@1
  read_spef $reports/$tag.spef
  read_clocked_constraints
  file delete $reports/$tag.def
}

# Worst slack of the paths to a pin; a large number where none is timed
proc worst_to {kind pin} {
  set paths [find_timing_paths -path_delay $kind -to $pin -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} { return 1e6 }
  return [get_property [lindex $paths 0] slack]
}

# The tile inputs that the ports drive: data, valid, credit and link inputs of the tiles, not their clock,
# reset, scan or configuration pins
proc link_inputs {} {
  set pins {}
  foreach pin [get_pins -quiet u_tile*/link*] {
    if {[get_property $pin direction] eq "input"} { lappend pins $pin }
  }
  if {![llength $pins]} { error "trim: no link input pin found on the tiles" }
  return $pins
}

# Early arrivals at FF of a rise and a fall at a pin, as {rise fall}
proc early_arrivals {pin} {
  with_output_to_variable text [list report_arrival -scene FF -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):[-0-9.]+ f ([-0-9.]+):[-0-9.]+} $text -> rise fall]} { return "" }
  return [list $rise $fall]
}

# The hold that removing a buffer takes at FF: its own early delay, the larger of rise and fall
proc hold_taken {inst} {
  set in [early_arrivals [get_pins [$inst getName]/A]]
  set out [early_arrivals [get_pins [$inst getName]/Y]]
  if {$in eq "" || $out eq ""} { return "" }
  return [expr {max([lindex $out 0] - [lindex $in 0], [lindex $out 1] - [lindex $in 1])}]
}

# The top's hold buffers on the chain of single loads that ends at a pin: going back from the pin through
# buffers that each drive one load alone, up to the port or a net with other loads
proc hold_buffers {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set found {}
  for {set step 0} {$step < 12} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} break
    set drivers {}
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { lappend drivers $other } elseif {[$other isInputSignal]} { incr loads }
    }
    if {[llength $drivers] != 1 || $loads != 1} break
    set inst [[lindex $drivers 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    if {[string match hold* [$inst getName]]} { lappend found $inst }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} break
  }
  return $found
}

# Note each cell's master and place, so that a change can be legalized and routed alone
proc snapshot {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $before
}

# Legalize only new and resized cells
proc legalize_changes {before} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  check_placement -verbose
  return [llength $changed]
}

# Clear the wires of every net whose pins changed or moved, route them again and fill the rows; returns the
# number of routing violations left
proc route_changes {before changed reports} {
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "trim: $changed cells new or resized, [dict size $touched] nets to route again"

  global_route -end_incremental -allow_congestion

  # Route, and route again from the wires left where violations remain
  # A call that ends with violations goes on from its wires in the next call, as in the ECO.
  for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    set violations 0
    set file [open $reports/drc.rpt]
    while {[gets $file line] >= 0} {
      if {[string match violation* [string trim $line]]} { incr violations }
    }
    close $file
    puts "trim: $violations violations left after routing call $call"
    if {$violations == 0} break
  }
  puts "trim: $violations violations left"

  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement -verbose
  return $violations
}

time_extracted before
puts "trim: before"
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_tns
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
report_tns -min

# Choose the buffers
set chosen {}
set counts {setup_ok 0 no_buffer 0 no_hold 0 trimmed 0}
set listing [open $reports/trim.txt w]
puts $listing "# pin setup_SS_ps hold_FF_ps action"
# Setup with scan shift off, then hold with the enable free, each in one pass: a change of case analysis
# times the whole layout again
set_case_analysis 0 [get_ports scan_en]
set setups {}
foreach pin [link_inputs] { dict set setups [get_full_name $pin] [worst_to max $pin] }
unset_case_analysis [get_ports scan_en]
foreach pin [link_inputs] {
  set name [get_full_name $pin]
  set setup [dict get $setups $name]
  if {$setup >= $setup_floor} {
    dict incr counts setup_ok
    continue
  }
  set hold [worst_to min $pin]
  # The buffer that gives the most setup while the hold left stays at the floor
  set buffer ""
  set cost 0
  foreach candidate [hold_buffers $pin] {
    set taken [hold_taken $candidate]
    if {$taken eq ""} { error "trim: no arrival of clk at FF on [$candidate getName]" }
    set taken [expr {$taken + $hold_cost}]
    if {$hold - $taken >= $hold_floor && $taken > $cost && ![dict exists $chosen [$candidate getName]]} {
      set buffer $candidate
      set cost $taken
    }
  }
  if {[llength [hold_buffers $pin]] == 0} {
    set action "kept, no hold buffer of the top on a chain of single loads"
    dict incr counts no_buffer
  } elseif {$buffer eq ""} {
    set action "kept, hold too small"
    dict incr counts no_hold
  } else {
    set action [format "trim %s %s %.2f" [$buffer getName] [[$buffer getMaster] getName] $cost]
    dict set chosen [$buffer getName] $buffer
    dict incr counts trimmed
  }
  puts $listing [format "%s %.2f %.2f %s" $name $setup $hold $action]
}
close $listing
puts "trim: [dict get $counts setup_ok] link inputs at or above $setup_floor ps, [dict get $counts trimmed] to trim,\
  [dict get $counts no_hold] kept for their hold, [dict get $counts no_buffer] without a hold buffer of the top"

if {[dict size $chosen] == 0} {
  puts "trim: nothing to trim"
  write_db $reports/router.odb
  write_def $reports/router.def
  file copy -force $from/drc.rpt $reports/drc.rpt
  puts "trim: done"
  exit
}

# Remove the buffers and route the joined nets again
# Each removal joins the buffer's input and output nets; every net that met a removed buffer loses its wires and
# is routed again. The call names each buffer, since the command strips every buffer when given none.
set block [ord::get_db_block]
set nets {}
dict for {name inst} $chosen {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets [$net getName] }
  }
}
global_route -start_incremental
set cells [get_cells [dict keys $chosen]]
if {[llength $cells] != [dict size $chosen]} { error "trim: [llength $cells] cells found for [dict size $chosen] names" }
remove_buffers {*}$cells
set left [llength [get_cells -quiet [dict keys $chosen]]]
if {$left > 0} { error "trim: $left chosen buffers still in the layout" }
set routed 0
foreach name [lsort -unique $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr routed
}
puts "trim: [dict size $chosen] buffers removed, $routed nets to route again"
global_route -end_incremental -allow_congestion
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  set violations 0
  set file [open $reports/drc.rpt]
  while {[gets $file line] >= 0} {
    if {[string match violation* [string trim $line]]} { incr violations }
  }
  close $file
  puts "trim: $violations violations left after routing call $call"
  if {$violations == 0} break
}
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
if {$violations > 0} { error "trim: $violations routing violations left by the trim" }

# Resize on the inputs that the trim could not reach
# Each input still below the setup floor tries, one at a time, the smallest buffer for each of the top's hold
# buffers larger than it on its chain, and the next larger sizes for the port's input buffer; a change stays
# where the input's setup rises and its hold stays at the floor, and is undone otherwise. Setup and hold are
# read with scan shift free: the paths from a port to a tile pin don't pass a scan multiplexer.
time_extracted trimmed
set before [snapshot]
remove_fillers
global_route -start_incremental
set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set resized 0
set listing [open $reports/resize.txt w]
puts $listing "# pin instance from to setup_SS_ps hold_FF_ps kept"
foreach pin [link_inputs] {
  set setup [worst_to max $pin]
  if {$setup >= $setup_floor} continue
  set hold [worst_to min $pin]
  set name [get_full_name $pin]
  # The chain back to the port: the hold buffers, then the buffer that the port drives
  set trials {}
  foreach inst [hold_buffers $pin] {
    if {[[$inst getMaster] getName] ne [lindex $sizes 0]} { lappend trials [list $inst [lindex $sizes 0]] }
  }
  set iterm [sta::sta_to_db_pin $pin]
  for {set step 0} {$step < 12} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set drivers [lmap other [$net getITerms] { if {![$other isOutputSignal]} continue; set other }]
    if {[llength $drivers] != 1} break
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    set at [lsearch -exact $sizes $master]
    if {$at < 0} break
    set input [$inst findITerm A]
    if {[llength [[$input getNet] getBTerms]] > 0} {
      foreach size [lrange $sizes [expr {$at + 1}] end] { lappend trials [list $inst $size] }
      break
    }
    set iterm $input
  }
  foreach trial $trials {
    lassign $trial inst size
    set old [[$inst getMaster] getName]
    replace_cell [get_cells [$inst getName]] $size
    set new_setup [worst_to max $pin]
    set new_hold [worst_to min $pin]
    set keep [expr {$new_setup > $setup && $new_hold >= $hold_floor}]
    puts $listing [format "%s %s %s %s %.2f %.2f %s" $name [$inst getName] $old $size $new_setup $new_hold [expr {$keep ? "yes" : "no"}]]
    if {$keep} {
      set setup $new_setup
      incr resized
      if {$setup >= $setup_floor} break
    } else {
      replace_cell [get_cells [$inst getName]] $old
    }
  }
}
close $listing
set changed [legalize_changes $before]
set violations [route_changes $before $changed $reports]
puts "trim: $resized cells resized on the inputs that the trim could not reach"
if {$violations > 0} { error "trim: $violations routing violations left by the resizing" }

write_db $reports/router.odb
write_def $reports/router.def
puts "trim: wrote $reports/router.odb"

# Time the result on wires extracted as sign-off does
time_extracted after
puts "trim: after"
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_tns
report_checks -path_delay max -scenes SS -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
report_tns -min
report_checks -path_delay min -scenes {SS FF} -group_path_count 20 -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
set worst_in 1e6
set worst_hold 1e6
set_case_analysis 0 [get_ports scan_en]
set after_setup {}
foreach pin [link_inputs] {
  set slack [worst_to max $pin]
  dict set after_setup [get_full_name $pin] $slack
  set worst_in [expr {min($worst_in, $slack)}]
}
unset_case_analysis [get_ports scan_en]
foreach pin [link_inputs] { set worst_hold [expr {min($worst_hold, [worst_to min $pin])}] }
set listing [open $reports/after.txt w]
puts $listing "# pin setup_SS_ps hold_FF_ps"
foreach pin [link_inputs] {
  set name [get_full_name $pin]
  puts $listing [format "%s %.2f %.2f" $name [dict get $after_setup $name] [worst_to min $pin]]
}
close $listing
puts [format "trim: link inputs after, setup %.2f ps, hold %.2f ps" $worst_in $worst_hold]
puts "trim: done"
