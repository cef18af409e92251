# Derivative tile settings

# Allow 10% over the scan netlist for the clock tree, taps, hold buffers and repair
# The first layout at D = 4 grew 10.1% (10,145 to 11,169 um2). The 1.x allowance of 12% rounds the side up
# one more step of the pin grid, to 136.08 um and 61% utilization.
set allowance 1.10


# Draw the links' pins toward the die's east and west edges
# Each corner tile's second link goes to a global port on the nearer die edge, and its pins took the half of
# the outer edge away from it: margin wires of up to 150 um, and the last misses at both levels (setup into
# u_tile0 from global1, out of u_tile3 and u_tile7 to global3 and global4). In every orientation the start of
# the outer edge lies toward the die edge of the corner tiles' global ports, so both links keep their order
# and go into its first 60%. With the second link in the first quarter instead, its output unit stretched
# from there to its column pins on the spine edge's other half, and the tile missed by 12.5 ps from
# link1_link_up into that unit's credit counts.
set link_pin_regions {link0_* 0.0 0.3 link1_* 0.3 0.6}

# Extract the final layout as sign-off does
set final_extractor openroad

# Close the ECO by the tool's routed repair, at margins of 10 ps for setup and 5 ps for hold
# On the same layouts the ECO's own reading and the final one, extracted as sign-off extracts, differed by
# -1.3 to +5.7 ps on the worst path, and sign-off's timer read about 3 ps above the final report.
set eco_routed_margins {10 5}

# Leave the port buffers to repair
# The repair before routing takes the buffer off col_in1_flit[64], which sign-off fails (a port that meets logic
# with no buffer between). Put back after the routed repair, the buffer changed the tile's views enough that the
# top's ECO ended at -28.1 ps (row bus 4 into u_tile6), and put back before it at -27.6 ps, against +1.18 ps on
# the tile without it. The miss stays listed in signoff/pending.
set keep_port_buffers 0

# Hold the wire between each port and its buffer
# The repair before routing took the buffer off col_in1_flit[64] (sign-off fails a port that meets logic with
# no buffer between), and one put back afterwards moved the top's ECO from +1.18 to -28.1 ps. With the wire
# held, repair keeps every port buffer from the start and may only size it.
set hold_port_nets 1

# Take the link inputs' budgets from what the top gives, its clock's lateness at the tiles included
# The budgets count from the tile's own registers, which the top clocks 34 to 45 ps at SS (24 to 35 ps at FF)
# after its own registers, from which its port budgets count. At FF the top gives 0 ps at the port and about
# 12 ps of port buffer and margin wire, and derates its tree to a tile's clock pin (about 200 ps) by 5%: -12 to
# -33 ps at the tiles' pins. The tile's own minimum of 15 ps left its short link paths needing a hold arc of up
# to 133 ps at the pin (local6_in_flit[13] into u_tile7) where the top could give about 96 ps, so the top padded
# the shared wire with three to five hold buffers (90 to 110 ps at SS), which the tile's long link paths carried
# too: flat timing missed by 28.5 ps on global1_in_flit[14] into u_tile0 behind three of them. At SS the top
# gives 340 ps at the port and up to about 60 ps of port buffer and margin wire since the link pins moved
# toward the die edges, less the tiles' lateness of at least 34 ps: about 370 ps at the pin, so 400 ps keeps a
# margin. The minimum is -15 ps, not the -33 ps of the latest tile: a hold buffer costs about 2.8 times its FF
# delay at SS, and at -25 ps the tile's direct link registers met setup by 0.9 ps behind five hold buffers
# (at 450 and -25 ps, -30 ps). The top pads what the latest tiles still need, about one buffer, and its long
# link paths no longer carry the rest.
set link_input_min_ps -15
set link_input_max_ps 400
