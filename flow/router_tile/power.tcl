# Tile power grid

source flow/router_tile/setup.tcl
read_db $build/floorplan/router_tile.odb

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build the rails and straps
# The straps repeat every 5.4 um. At 10.8 um the rails between straps dropped 1.13% of the supply at the
# workload's power, against the tile's share of 0.8%. The M6 straps are the tile's supply pins, on which the top
# lands its M7 straps.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

file mkdir $build/power
write_db $build/power/router_tile.odb
