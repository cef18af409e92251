# Derivative tile settings

# Allow 9% over the scan netlist for the clock tree, taps, hold buffers and repair
# The first layout at D = 4 grew 10.1% (10,145 to 11,169 um2). The 1.x allowance of 12% rounds the side up
# one more step of the pin grid, to 136.08 um and 61% utilization, and so does 10% on the netlist with the round-robin
# turns of the subswitch (10,337 um2). The outline is the specification's, 133.92 um square at most, which any
# allowance up to 9.2% keeps.
set allowance 1.09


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
