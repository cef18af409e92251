# Floorplan and scan target checks

set level $::env(TARGETS_LEVEL)
set def_file $::env(TARGETS_DEF)
set platform $::env(FLOW_HOME)/platforms/asap7
puts "targets: $level from $def_file"

# Read technology, cells and layout
# Each input is looked for first, so that a missing one stops the check with its name.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "router"} {
  lappend lefs $::env(TARGETS_TILE_LEF)
}
foreach file [concat $lefs [list $def_file]] {
  if {![file readable $file]} { error "targets: cannot read $file" }
}
foreach lef $lefs {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

# Print one result line and count a failure
proc result {passed name figure} {
  if {$passed} {
    puts [format "PASS  %-28s %s" $name $figure]
  } else {
    puts [format "FAIL  %-28s %s" $name $figure]
    incr ::failures
  }
}

# Check every signal pin against the edge rules
# A rule is a label, a pattern, an edge and a reach in um from the south corner (0 for the whole edge).
# Each pin takes the first rule that matches. A pin that no rule takes fails, and so does a rule that takes
# no pin.
proc check_pin_edges {rules} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set counts {}
  set wrong {}
  set misplaced {}
  set loose {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    set box [$bterm getBBox]

    # Find the edge that the pin touches
    set placed 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ni {NONE UNPLACED}} { set placed 1 }
    }
    set edge [expr {$placed ? "none" : "unplaced"}]
    if {$placed && [$box yMax] == [$die yMax]} { set edge north }
    if {$placed && [$box yMin] == [$die yMin]} { set edge south }
    if {$placed && [$box xMin] == [$die xMin]} { set edge west }
    if {$placed && [$box xMax] == [$die xMax]} { set edge east }
    set height [expr {double([$box yMax] - [$die yMin]) / $dbu}]

    set taken 0
    set rule_index -1
    foreach rule $rules {
      incr rule_index
      lassign $rule label pattern wanted reach
      if {![regexp $pattern $name]} continue
      set taken 1
      dict incr counts $rule_index
      if {$edge ne $wanted || ($reach > 0 && $height > $reach)} {
        lappend misplaced [format "%s on %s at %.1f um" $name $edge $height]
        dict incr wrong $rule_index
      }
      break
    }
    if {!$taken} { lappend loose $name }
  }

  set rule_index -1
  foreach rule $rules {
    incr rule_index
    lassign $rule label pattern wanted reach
    set total [expr {[dict exists $counts $rule_index] ? [dict get $counts $rule_index] : 0}]
    set bad [expr {[dict exists $wrong $rule_index] ? [dict get $wrong $rule_index] : 0}]
    set where [expr {$reach > 0 ? "$wanted within $reach um of south" : $wanted}]
    result [expr {$total > 0 && $bad == 0}] "pins $label" "[expr {$total - $bad}] of $total on $where"
  }
  foreach line [lrange $misplaced 0 9] {
    puts "      $line"
  }
  result [expr {[llength $loose] == 0}] "pins without a rule" "[llength $loose] [lrange $loose 0 4]"
}

# Check signal pins and wires against the top routing layer
proc check_layers {top_layer} {
  set block [ord::get_db_block]
  set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]

  set high_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high_pins [$bterm getName] }
      }
    }
  }
  result [expr {[llength $high_pins] == 0}] "pins above $top_layer" "[llength $high_pins] [lrange $high_pins 0 4]"

  # Walk the wires of every signal net
  set routed 0
  set high_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set high 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} { set layer [[$decoder getTechVia] getTopLayer] }
      if {$opcode == $odb::dbWireDecoder_VIA} { set layer [[$decoder getVia] getTopLayer] }
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { set high 1 }
    }
    if {$high} { lappend high_nets [$net getName] }
  }
  result [expr {[llength $high_nets] == 0}] "wires above $top_layer" \
    "[llength $high_nets] of $routed routed nets [lrange $high_nets 0 4]"
}

# Check the flow's routing layer settings of a level
proc check_layer_settings {folder top_layer} {
  set limit [string range $top_layer 1 end]
  set found 0
  set over {}
  foreach script [glob -nocomplain $folder/*.tcl] {
    set text [read [set channel [open $script]]]
    close $channel
    foreach line [regexp -all -inline {set_routing_layers[^\n]*} $text] {
      foreach {match kind low high} [regexp -all -inline -- {-(signal|clock)\s+M(\d+)-M(\d+)} $line] {
        incr found
        if {$high > $limit} { lappend over "[file tail $script] $kind M$high" }
      }
    }
  }
  result [expr {$found > 0 && [llength $over] == 0}] "layer settings to $top_layer" \
    "$found settings in $folder, [llength $over] above [join $over {, }]"
}

# Count the SLVT share of the standard cells
# Taps and fillers are left out, and so are hardened blocks, whose cells count at their own level.
proc check_slvt_share {limit} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  if {$cells == 0} {
    result 0 "SLVT share" "no standard cells found"
    return
  }
  set share [expr {100.0 * $slvt / $cells}]
  result [expr {$share <= $limit}] "SLVT share" [format "%.1f%% of %d cells (at most %d%%)" $share $cells $limit]
}

if {$level eq "router_tile"} {

  # Check the outline is square
  set row [lindex [$block getRows] 0]
  if {$row eq ""} { error "targets: $def_file has no rows" }
  set site [$row getSite]
  set tolerance [expr {double([$site getWidth] + [$site getHeight]) / $dbu}]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  result [expr {abs($width - $height) <= $tolerance}] "die square" \
    [format "%.3f by %.3f um (difference at most %.3f)" $width $height $tolerance]

  # Measure the utilization of the core
  # The placed limit leaves one point for the clock tree and repair still to come, and the routed layout
  # is held to the final target itself.
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
  }
  set final_target 64.0
  set limit [expr {$routed ? $final_target : $final_target + 1.0}]
  set stage [expr {$routed ? "routed" : "placed"}]
  if {$core_area <= 0 || $cell_area <= 0} { error "targets: no core or no cells in $def_file" }
  set utilization [expr {100.0 * $cell_area / $core_area}]
  result [expr {$utilization <= $limit}] "utilization" \
    [format "%.1f%% of %.0f um2 core, at most %.0f%% %s (final target %.0f%%)" \
      $utilization $core_area $limit $stage $final_target]

  # Check the pin edges
  # Row bus pins take the 36 um nearest the spine corner, since 30 um overflowed at global route.
  check_pin_edges {
    {links ^link[01]_ north 0}
    {{west row bus} ^row_(in[0246]|out0|credit_out[0246]|credit_in[0-3])_ west 36}
    {{east row bus} ^row_(in[1357]|out1|credit_out[1357]|credit_in[4-7])_ east 36}
    {spine {^(col_|congestion_in|occupancy_out|cfg_|count_|tile_index|scan_)|^(clk|rst_n|port_enable)$} south 0}
  }

  # Check the routing layers
  check_layers M6
  check_layer_settings flow/router_tile M6

  check_slvt_share 35

  # Count flops that are not scan flops
  set flops 0
  set plain {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(ASYNC_)?(DFF|SDF|DHL|DLL)} $name]} continue
    incr flops
    if {![string match SDFH* $name]} { lappend plain [$inst getName] }
  }
  result [expr {$flops > 0 && [llength $plain] == 0}] "scan flops" \
    "[expr {$flops - [llength $plain]}] of $flops flops are SDFH [lrange $plain 0 4]"

  # Trace each chain back from its scan output
  # A chain passes buffers and inverters, and ends at the scan input of the same index.
  set chains 0
  set chained 0
  set broken {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    set length 0
    set end ""
    while {$net ne "NULL" && $end eq ""} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq ""} {
        foreach source [$net getBTerms] {
          if {[$source getIoType] eq "INPUT"} { set end [$source getName] }
        }
        if {$end eq ""} { set end "undriven [$net getName]" }
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[info exists seen([$inst getName])]} { set end "loop at [$inst getName]"; break }
        set seen([$inst getName]) 1
        incr length
        set net [[$inst findITerm SI] getNet]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        set end "logic [$inst getName]"
      }
    }
    if {$length > 0 && $end eq "scan_in\[$index\]"} {
      incr chains
      incr chained $length
    } elseif {$length > 0} {
      lappend broken "scan_out\[$index\] from $end"
    }
  }
  set stitched [expr {$chains + [llength $broken]}]
  result [expr {$chains == 8 && [llength $broken] == 0 && $chained == $flops}] "scan chains" \
    "$chains of $stitched stitched chains whole (8 required), $chained of $flops flops on them [lrange $broken 0 3]"

} elseif {$level eq "router"} {

  # Check the tile orientations
  set orients {R0 MY R0 MY MX R180 MX R180}
  set columns {}
  for {set tile 0} {$tile < 8} {incr tile} {
    set inst [$block findInst u_tile$tile]
    if {$inst eq "NULL"} {
      result 0 "orientation u_tile$tile" "not found"
      continue
    }
    set orient [$inst getOrient]
    set wanted [lindex $orients $tile]
    result [expr {$orient eq $wanted}] "orientation u_tile$tile" "$orient ($wanted required)"
    dict lappend columns [expr {$tile % 4}] [$inst getBBox]
  }

  # Measure the channels between tile columns
  # A channel runs from the east edge of one column to the west edge of the next, over both rows.
  for {set column 0} {$column < 3} {incr column} {
    if {![dict exists $columns $column] || ![dict exists $columns [expr {$column + 1}]]} {
      result 0 "channel $column-[expr {$column + 1}]" "tiles missing"
      continue
    }
    set west_edge [tcl::mathfunc::max {*}[lmap box [dict get $columns $column] {$box xMax}]]
    set east_edge [tcl::mathfunc::min {*}[lmap box [dict get $columns [expr {$column + 1}]] {$box xMin}]]
    set width [expr {double($east_edge - $west_edge) / $dbu}]
    result [expr {$width >= 0 && $width <= 12.0}] "channel $column-[expr {$column + 1}]" \
      [format "%.2f um (at most 12)" $width]
  }

  # Check the pin edges
  check_pin_edges {
    {terminal ^terminal north 0}
    {local ^local south 0}
    {{west global} ^global[01]_ west 0}
    {{east global} ^global[2-4]_ east 0}
    {{east scan} {^scan_(in|out)\[(4|5|6|7|12|13|14|15)\]$} east 0}
    {{ring, clock, scan} {^(ring_|scan_)|^(clk|rst_n)$} west 0}
  }

  # Check the routing layers
  check_layers M7
  check_layer_settings flow/router M7

  check_slvt_share 35

} else {
  error "targets: unknown level $level"
}

# Sum up
puts "targets: $level, $failures failed"
if {$failures > 0} {
  exit 1
}
