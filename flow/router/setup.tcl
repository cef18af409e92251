# Router top setup

set_thread_count 4

# Slow corner, LVT cells and the tile view
set platform $::env(FLOW_HOME)/platforms/asap7
foreach group {SEQ INVBUF SIMPLE AO OA} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_2*]
}
read_liberty $::env(TILE_LIB)

# Wire models
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# Find the channels between the tile columns, as {x1 y1 x2 y2} in database units
proc tile_channels {} {
  set edges {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "router_tile"} continue
    set box [$inst getBBox]
    lappend edges [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
  set edges [lsort -integer -index 2 [lsort -integer -index 0 $edges]]
  set channels {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    lassign $left x1 x2 y1 y2
    if {[lindex $right 0] > $x2 && [lindex $right 2] == $y1} {
      lappend channels [list $x2 $y1 [lindex $right 0] $y2]
    }
  }
  return $channels
}

# Add the fast corner and give each corner its own scene
proc read_fast_corner {} {
  global platform
  set slow [lmap library [get_libs *] { get_name $library }]
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_FF_nldm_2*]
  }
  read_liberty $::env(TILE_LIB_FAST)
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
  define_scene SS -liberty $slow
  define_scene FF -liberty [lmap library [get_libs *] { set name [get_name $library]; if {$name in $slow} continue; set name }]
}

# Read the constraints of a layout with its clock tree built
# The port budgets then count from the tree's mean arrival. The functional constraints hold scan_en at 0,
# which hides the scan inputs of the flops. The flow frees it, so that repair sees the chains' hold, which
# sign-off checks in the shift mode.
proc read_clocked_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(ROUTER_SDC)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
}
