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
