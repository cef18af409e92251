# Netlist for the equivalence check

read_db $::env(EQUIV_DB)

# Take the scan outputs off
# The reference leaves them out as well, because the RTL ties them and the layout stitches the chains to them.
set removed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  odb::dbBTerm_destroy $bterm
  incr removed
}
puts "netlist: $removed scan outputs taken off"

# Write the logic without taps and fillers
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EQUIV_NETLIST)
puts "netlist: wrote $::env(EQUIV_NETLIST)"
