# Derivative tile settings

# Allow 10% over the scan netlist for the clock tree, taps, hold buffers and repair
# The first layout at D = 4 grew 10.1% (10,145 to 11,169 um2). The 1.x allowance of 12% rounds the side up
# one more step of the pin grid, to 136.08 um and 61% utilization.
set allowance 1.10

# Repair setup in the ECO to 7 ps
# The final report times the slow corner alone, with the port budgets counted from that corner's mean
# arrival, and read the worst path 7 ps below the ECO's session with both corners (-0.8 against +3.1 ps on
# this outline's first layout, which sign-off read at +6.4 ps).
set eco_setup_margin 7
