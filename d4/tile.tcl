# Derivative tile settings

# Allow 10% over the scan netlist for the clock tree, taps, hold buffers and repair
# The first layout at D = 4 grew 10.1% (10,145 to 11,169 um2). The 1.x allowance of 12% rounds the side up
# one more step of the pin grid, to 136.08 um and 61% utilization.
set allowance 1.10

