# Scan insertion by odb

# Swap every DFFHQN flop for its SDFH twin and tie its scan enable
# odb swaps masters only between cells of the same pins, so each flop is made anew under its own name and
# takes over the nets of the old one. The scan inputs stay open until the chains are stitched.
proc scan_swap_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $name -> size flavour]} continue
    set twin [$db findMaster SDFHx${size}_$flavour]
    if {$twin eq "NULL"} { error "scan_swap_flops: $name has no scan twin" }

    set inst_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $enable_net
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan setOrient $orient
      $scan setLocation {*}$location
      $scan setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan twins"
  return $swapped
}

# Free an output port of the tie cell that holds it
proc scan_free_output {block port} {
  set bterm [$block findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$tie getITerms] {
      if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL"} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $tie }
  }
  return $bterm
}

# Stitch the scan flops into chains by location
# The core is cut into two stripes for each chain, walked up the first and down the second, so that every chain
# starts and ends on the south edge beside its own scan pins. Flops are dealt out in that order, in equal shares.
proc scan_stitch_chains {chains scan_in scan_out} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set stripes [expr {2 * $chains}]
  set stripe_width [expr {double([$core dx]) / $stripes}]

  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set stripe [expr {min($stripes - 1, int(($x - [$core xMin]) / $stripe_width))}]
    set rank [expr {$stripe % 2 ? -$y : $y}]
    lappend flops [list $stripe $rank $inst]
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]

  set count [llength $flops]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set previous [[$block findBTerm "$scan_in\[$chain\]"] getNet]
    foreach entry [lrange $flops $first $last] {
      set inst [lindex $entry 2]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }
    set bterm [scan_free_output $block "$scan_out\[$chain\]"]
    set old [$bterm getNet]
    $bterm connect $previous
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
    puts "scan: chain $chain holds [expr {$last - $first + 1}] flops"
  }
}

# Find the instance or port that drives a net
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list inst [$iterm getInst]] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
  }
  return {none {}}
}

# Count the loads of a net, output ports included
proc scan_load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
  }
  return $loads
}

# Follow a scan input back through buffers to the flop or port that feeds it
proc scan_source {net} {
  while 1 {
    lassign [scan_driver $net] kind driver
    if {$kind eq "port"} { return "port [$driver getName]" }
    if {$kind ne "inst"} { error "scan_source: [$net getName] has no driver" }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} { return $driver }
    if {![regexp {^(BUF|INV|HB)} $master]} { error "scan_source: [$net getName] is driven by $master" }
    set net [[$driver findITerm A] getNet]
  }
}

# Remove the buffers and inverters that a net no longer needs
proc scan_prune {block name} {
  set net [$block findNet $name]
  while {$net ne "NULL" && [scan_load_count $net] == 0} {
    lassign [scan_driver $net] kind driver
    if {$kind ne "inst" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} return
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    set net $input
  }
}

# Give the centre of an instance or port in microns
proc scan_centre {object} {
  set box [$object getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Order points into a short path between two fixed ends
# The nearest neighbour path is shortened by reversing sections (2-opt) until no reversal helps.
proc scan_path {points start end} {
  set left [lsearch -all $points *]
  set path {}
  set here $start
  while {[llength $left] > 0} {
    set best 0
    set best_distance Inf
    set position 0
    foreach index $left {
      set distance [scan_distance $here [lindex $points $index]]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $position
      }
      incr position
    }
    set index [lindex $left $best]
    lappend path $index
    set here [lindex $points $index]
    set left [lreplace $left $best $best]
  }

  set count [llength $path]
  for {set pass 0} {$pass < 50} {incr pass} {
    set nodes [list $start {*}[lmap index $path {lindex $points $index}] $end]
    set improved 0
    for {set i 1} {$i < $count} {incr i} {
      for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
        set before [lindex $nodes [expr {$i - 1}]]
        set after [lindex $nodes [expr {$j + 1}]]
        set first [lindex $nodes $i]
        set last [lindex $nodes $j]
        set gain [expr {[scan_distance $before $first] + [scan_distance $last $after]
          - [scan_distance $before $last] - [scan_distance $first $after]}]
        if {$gain > 1e-6} {
          set path [lreplace $path [expr {$i - 1}] [expr {$j - 1}] {*}[lreverse [lrange $path [expr {$i - 1}] [expr {$j - 1}]]]]
          set nodes [lreplace $nodes $i $j {*}[lreverse [lrange $nodes $i $j]]]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return $path
}

# Stitch the chains again by clock leaf
# Each chain keeps its flops and its ports. Its leaves (the nets on the flops' clock pins) are visited in a short
# path from the scan input to the scan output, and the flops of each leaf in a short path between its neighbours.
# Only the links between leaves then cross from one branch of the tree to another, which is where the scan inputs
# need hold buffers. A flop whose name matches the last argument never ends a chain.
proc scan_restitch_by_leaf {chains scan_in scan_out {keep_off_end {}}} {
  set block [ord::get_db_block]

  # Trace the present chains
  set next {}
  set flop_count 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr flop_count
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} { error "scan_restitch_by_leaf: [$inst getName] has no scan input" }
    set source [scan_source $net]
    if {[dict exists $next $source]} { error "scan_restitch_by_leaf: two scan inputs on one source" }
    dict set next $source $inst
  }

  set total 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set in_port [$block findBTerm "$scan_in\[$chain\]"]
    set out_port [$block findBTerm "$scan_out\[$chain\]"]
    set old {}
    set key "port [$in_port getName]"
    while {[dict exists $next $key]} {
      set key [dict get $next $key]
      lappend old $key
    }
    if {[scan_source [$out_port getNet]] ne [lindex $old end]} {
      error "scan_restitch_by_leaf: chain $chain does not end on [$out_port getName]"
    }
    incr total [llength $old]

    # Group the flops by leaf
    set leaves {}
    set leaf_of {}
    foreach inst $old {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      dict lappend leaves $leaf [list {*}[scan_centre $inst] $inst]
      dict set leaf_of $inst $leaf
    }
    set names [dict keys $leaves]
    set centres {}
    foreach leaf $names {
      set flops [dict get $leaves $leaf]
      set x [::tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 0}]]
      set y [::tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 1}]]
      lappend centres [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
    }

    # Visit the leaves in a short path
    set start [scan_centre $in_port]
    set end [scan_centre $out_port]
    set path [scan_path $centres $start $end]
    set new {}
    set entry $start
    foreach position [lsearch -all $path *] {
      set index [lindex $path $position]
      set exit $end
      if {$position + 1 < [llength $path]} { set exit [lindex $centres [lindex $path $position+1]] }
      set flops [dict get $leaves [lindex $names $index]]
      set order [lmap flop [scan_path [lmap flop $flops {lrange $flop 0 1}] $entry $exit] {lindex $flops $flop 2}]
      lappend new {*}$order
      set entry [scan_centre [lindex $order end]]
    }

    # Keep marked flops off the end
    if {$keep_off_end ne "" && [string match $keep_off_end [[lindex $new end] getName]]} {
      for {set index [expr {[llength $new] - 2}]} {$index >= 0} {incr index -1} {
        if {![string match $keep_off_end [[lindex $new $index] getName]]} break
      }
      if {$index < 0} { error "scan_restitch_by_leaf: every flop of chain $chain matches $keep_off_end" }
      set new [list {*}[lreplace $new $index $index] [lindex $new $index]]
    }

    # Count the links between leaves and the chain's length
    foreach {label order} [list before $old after $new] {
      set crossings 0
      set length 0.0
      set previous $start
      set previous_leaf {}
      foreach inst $order {
        set centre [scan_centre $inst]
        set length [expr {$length + [scan_distance $previous $centre]}]
        if {$previous_leaf ne "" && [dict get $leaf_of $inst] ne $previous_leaf} { incr crossings }
        set previous $centre
        set previous_leaf [dict get $leaf_of $inst]
      }
      set length [expr {$length + [scan_distance $previous $end]}]
      dict set figures $label [format "%d leaf changes, %.0f um" $crossings $length]
    }

    # Unhook the old links
    set head [[[lindex $old 0] findITerm SI] getNet]
    set stale {}
    foreach inst $old {
      set iterm [$inst findITerm SI]
      lappend stale [[$iterm getNet] getName]
      $iterm disconnect
    }

    # Link the flops in the new order
    set previous $head
    foreach inst $new {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }
    # Feed the port's own buffer from the new last flop
    # The buffer keeps the port apart from the flop's functional loads. A port without one is joined directly.
    set port_net [$out_port getNet]
    lassign [scan_driver $port_net] kind driver
    if {$kind eq "inst" && [string match BUF* [[$driver getMaster] getName]] && [scan_load_count $port_net] == 1} {
      set buffer_input [$driver findITerm A]
      if {[$buffer_input getNet] ne $previous} {
        lappend stale [[$buffer_input getNet] getName]
        $buffer_input disconnect
        $buffer_input connect $previous
      }
    } elseif {$port_net ne $previous} {
      lappend stale [$port_net getName]
      $out_port connect $previous
    }
    foreach name [lsort -unique $stale] { scan_prune $block $name }

    puts "scan: chain $chain, [llength $new] flops on [llength $names] leaves,\
      [dict get $figures before] before, [dict get $figures after] after"
  }
  if {$total != $flop_count} { error "scan_restitch_by_leaf: the chains hold $total of $flop_count scan flops" }
  puts "scan: $total flops stitched again by clock leaf"
}
