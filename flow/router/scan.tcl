# Router top scan chains

# Read the placement
read_db $::env(ROUTER_BUILD)/place/router.odb
source [file dirname [info script]]/setup.tcl
source flow/lib/scan.tcl
read_sdc $::env(ROUTER_SDC)
set_routing_layers -signal M2-M7 -clock M2-M7

# Tool settings, where the make include names them
if {[info exists ::env(ROUTER_TOOL_SETTINGS)]} {
  source $::env(ROUTER_TOOL_SETTINGS)
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the clock port behind a register's clock pin, through any buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} break
    set input ""
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { set input $pin }
    }
    if {$input eq ""} break
    set net [$input getNet]
  }
  error "scan: no clock port behind [[$iterm getInst] getName]"
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sort the scan flops by clock
# A synchronizer's second stage is taken out and follows its first stage in the chain, so that the first stage
# drives nothing but its own second stage, and no chain ends on it.
set flops {clk {} ring_clk {}}
set second_stage {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\.stage2} [$inst getName] -> prefix]} { dict set second_stage $prefix $inst }
}
set pairs 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[regexp {^.*\.stage2} [$inst getName]]} continue
  set unit [list $inst]
  if {[regexp {^(.*)\.stage1} [$inst getName] -> prefix]} {
    if {![dict exists $second_stage $prefix]} { error "scan: $prefix has no second stage" }
    lappend unit [dict get $second_stage $prefix]
    incr pairs
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} { error "scan: [$inst getName] is clocked by $clock" }
  dict lappend flops $clock [list {*}[center $inst] $unit]
}
dict for {clock units} $flops {
  set count 0
  foreach unit $units { incr count [llength [lindex $unit 2]] }
  puts "scan: $count top flops on $clock"
}
puts "scan: $pairs synchronizers kept as first and second stage in a row"

# Order the units of one chain in stripes 8 um wide, up one stripe and down the next, from the end nearest x
proc snake {units x} {
  global dbu
  set width [expr {8 * $dbu}]
  set xs [lmap unit $units { lindex $unit 0 }]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set from_east [expr {abs($x - $east) < abs($x - $west)}]
  set ranked {}
  foreach unit $units {
    lassign $unit ux uy
    set stripe [expr {$from_east ? ($east - $ux) / $width : ($ux - $west) / $width}]
    lappend ranked [list $stripe [expr {$stripe % 2 ? -$uy : $uy}] $unit]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] { lindex $entry 2 }
}

# Split a list of units into equal shares along one axis
proc shares {units axis count} {
  set index [expr {$axis eq "x" ? 0 : 1}]
  set sorted [lsort -integer -index $index $units]
  set total [llength $sorted]
  set result {}
  for {set share 0} {$share < $count} {incr share} {
    lappend result [lrange $sorted [expr {$share * $total / $count}] [expr {($share + 1) * $total / $count - 1}]]
  }
  return $result
}

# Deal the clk flops out to the chains of the tiles above and below them
# The spine is cut into four columns under the tile columns, each column into a north half for the tile
# above and a south half for the tile below, and each half into a west and an east share for the tile's two
# chains. Chain 2t + h then collects the flops nearest tile t.
set groups {}
set column 0
foreach column_units [shares [dict get $flops clk] x 4] {
  lassign [shares $column_units y 2] south north
  foreach row {0 1} half_units [list $north $south] {
    set half 0
    foreach chain_units [shares $half_units x 2] {
      dict set groups [expr {2 * (4 * $row + $column) + $half}] $chain_units
      incr half
    }
  }
  incr column
}

# Connect one scan input to the next flop and return that flop's output net
proc chain_to {block from inst} {
  [$inst findITerm SI] connect $from
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    [$inst findITerm QN] connect $net
  }
  return $net
}

# Hand a scan output port from its tie cell to a buffer behind the chain's last flop
# The buffer keeps the port apart from the flop's functional loads. Where placement already buffered the port,
# that buffer is fed from the chain, and otherwise a new one stands beside the flop, so that repair buffers the
# wire to the port. Names keep no brackets, which a parasitics file would escape.
proc finish_chain {block port net} {
  set bterm [$block findBTerm $port]
  lassign [scan_driver [$bterm getNet]] kind driver
  if {$kind eq "inst" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    if {[scan_load_count $old] == 0} {
      foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $old
    }
    return
  }
  set bterm [scan_free_output $block $port]
  set old [$bterm getNet]
  set name "[string map {[ _ ] {}} $port]_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set driver [lindex [scan_driver $net] 1]
  $buffer setLocation [[$driver getBBox] xMin] [[$driver getBBox] yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $old
}

# Stitch chains 0 to 15 through the tile chains and then the spine flops
# The RTL joins the four tile chains of each top chain, so the spine share starts at the tile's last one.
set last_flops {}
for {set chain 0} {$chain < 16} {incr chain} {
  set tile [$block findInst u_tile[expr {$chain / 2}]]
  set tile_out [$tile findITerm "scan_out\[[expr {4 * ($chain % 2) + 3}]\]"]
  set net [$tile_out getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$tile getName]_scan_out_$chain"]
    $tile_out connect $net
  }
  # End the chain at the die edge that holds its ports, west for tile columns 0 and 1 and east for 2 and 3
  if {($chain / 2) % 4 < 2} {
    set start [[$block getDieArea] xMax]
  } else {
    set start [[$block getDieArea] xMin]
  }
  set count 0
  foreach unit [snake [dict get $groups $chain] $start] {
    foreach inst [lindex $unit 2] {
      set net [chain_to $block $net $inst]
      set last [$inst getName]
      incr count
    }
  }
  finish_chain $block "scan_out\[$chain\]" $net
  lappend last_flops $last
  puts "scan: chain $chain runs through [$tile getName] chains [expr {4 * ($chain % 2)}] to [expr {4 * ($chain % 2) + 3}] and $count spine flops"
}

# Stitch chain 16 through the ring_clk flops alone
set net [[$block findBTerm "scan_in\[16\]"] getNet]
set port [[$block findBTerm "scan_in\[16\]"] getBBox]
set count 0
foreach unit [snake [dict get $flops ring_clk] [$port xMin]] {
  foreach inst [lindex $unit 2] {
    set net [chain_to $block $net $inst]
    set last [$inst getName]
    incr count
  }
}
finish_chain $block "scan_out\[16\]" $net
lappend last_flops $last
puts "scan: chain 16 holds $count ring_clk flops"

# Check the chain ends
# Every chain keeps to one clock, so no lockup latch is needed.
foreach last $last_flops {
  if {[string match *.stage1* $last]} { error "scan: a chain ends on the synchronizer stage $last" }
}

# Buffer scan_en in a tree
# The sinks are split in two along the longer side of their box until each group fits one buffer, and a
# buffer goes to the middle of each group. The groups' buffers are then treated the same way, up to one root.
proc split_sinks {sinks fanout} {
  if {[llength $sinks] <= $fanout} { return [list $sinks] }
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $sinks]
  set middle [expr {[llength $sorted] / 2}]
  concat [split_sinks [lrange $sorted 0 $middle-1] $fanout] [split_sinks [lrange $sorted $middle end] $fanout]
}

proc buffer_level {block net sinks fanout master level} {
  set drivers {}
  set index 0
  foreach group [split_sinks $sinks $fanout] {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
    set name "scan_enable_${level}_$index"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    # Name the net apart from its buffer, since a SPEF name map that holds one name twice reads the net's
    # nodes as the buffer's pins
    set output [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm Y] connect $output
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    lappend drivers [list $x $y [$buffer findITerm A]]
    incr index
  }
  return $drivers
}

# Collect the pins behind the buffers that placement gave scan_en, and take those buffers out
proc enable_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      lappend sinks $iterm
      continue
    }
    set output [[$inst findITerm Y] getNet]
    lappend sinks {*}[enable_sinks $output]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  return $sinks
}
set enable [[$block findBTerm scan_en] getNet]
set sinks {}
foreach iterm [enable_sinks $enable] {
  $iterm disconnect
  $iterm connect $enable
  set box [$iterm getBBox]
  lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}
puts "scan: scan_en reaches [llength $sinks] pins"
set level 0
set fanout 24
set master BUFx4_ASAP7_75t_L
while {[llength $sinks] > 1} {
  set sinks [buffer_level $block $enable $sinks $fanout $master $level]
  puts "scan: scan_en tree level $level has [llength $sinks] buffers"
  incr level
  set fanout 8
  set master BUFx12f_ASAP7_75t_L
}
foreach inst [$block getInsts] {
  if {[string match scan_enable_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# Legalize the new buffers
detailed_placement
check_placement

# Time the shift paths
# The functional constraints hold scan_en at 0, which hides the scan inputs of the flops. The flow frees it,
# so that repair sees the chains' hold, which sign-off checks in the shift mode.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Repair the long chain wires
repair_design
detailed_placement
check_placement

# Report
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_tns
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
report_checks -path_delay min -through [get_pins -hierarchical */SI] -format end -group_path_count 5
report_design_area

# Tie the new buffers to the supplies
global_connect

file mkdir $::env(ROUTER_BUILD)/scan
write_db $::env(ROUTER_BUILD)/scan/router.odb
write_def $::env(ROUTER_BUILD)/scan/router.def
puts "scan: done"
