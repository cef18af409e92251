# Tile repair after placement

source flow/router_tile/setup.tcl
read_db $build/global_place/router_tile.odb
read_sdc constraints/router_tile.func.sdc
estimate_parasitics -placement

# Buffer every signal port
# A buffer at each switching port isolates the pin from the logic and gives the top a known load and drive.
buffer_ports -inputs -outputs

# Hold the wire between each signal port and its buffer, where the settings ask for it
# Repair then neither takes the buffer out nor puts another on that wire; it may still size the buffer.
# Only a wire from the port to one buffer is held, so that the clock, which has no port buffer, keeps its tree.
if {$hold_port_nets} {
  set held 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    if {![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
    $net setDoNotTouch 1
    incr held
  }
  puts "repair: $held port wires held"
}

# Repair slew, load and fanout
repair_design

# Repair setup
estimate_parasitics -placement
repair_timing -setup
report_worst_slack -max
report_tns

file mkdir $build/repair
write_db $build/repair/router_tile.odb
