# Tile global placement

source flow/router_tile/setup.tcl
source flow/lib/scan.tcl
read_db $build/pins/router_tile.odb
read_sdc constraints/router_tile.func.sdc

# Place by timing
# A density a little above the final 64% keeps room near every cell for the tree and repair buffers.
global_placement -timing_driven -density 0.66

# Stitch the scan chains by location
scan_stitch_chains 8 scan_in scan_out

estimate_parasitics -placement
report_worst_slack -max
report_tns

file mkdir $build/global_place
write_db $build/global_place/router_tile.odb
