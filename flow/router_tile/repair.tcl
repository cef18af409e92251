# Tile repair after placement

source flow/router_tile/setup.tcl
read_db $build/global_place/router_tile.odb
read_sdc constraints/router_tile.func.sdc
estimate_parasitics -placement

# Buffer every signal port
# A buffer at each switching port isolates the pin from the logic and gives the top a known load and drive.
buffer_ports -inputs -outputs

# Repair slew, load and fanout
repair_design

# Repair setup
estimate_parasitics -placement
repair_timing -setup
report_worst_slack -max
report_tns

file mkdir $build/repair
write_db $build/repair/router_tile.odb
