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
