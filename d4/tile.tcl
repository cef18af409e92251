# Derivative tile settings

# Allow 10% over the scan netlist for the clock tree, taps, hold buffers and repair
# The layouts at D = 4 grew 10.1% over the scan netlist (10,145 to 11,169 um2 before the link port and output
# VC repairs, 10,337 to 11,383 um2 after them). With the round-robin turns of those repairs, 10% rounds the
# side up to 136.08 um on the pin grid, which the specification's outline allows; 9% gave 133.92 um, and the
# repaired layout filled 64.5% of that core against the target of 64%.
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
