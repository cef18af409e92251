# Derivative top: floors of the hold buffer trim on the link inputs into the tiles

# Setup on the views below which a link input gets a trim
# Flat timing read 16.1 ps less setup than sign-off on the same link inputs into u_tile5 (-10.45 against +5.75 ps
# on local3_in_flit[59], -9.85 against +6.23 ps on local2_in_flit[13]; whole run of 3cafd7d), since its port
# budgets count from the mean of every register and sign-off's from the top's own. The floor adds 4 ps to that.
set setup_floor 20.0

# Hold on the views at FF that a trimmed input keeps
# The trim extracts as sign-off does and times with the same views, so its hold is sign-off's up to the
# difference between the two timers; 3 ps are kept for that.
set hold_floor 3.0

# What a trim takes from hold at FF beyond the removed buffer's own early delay
# The joined net drives the next cell with a slower edge. On the layout of 3cafd7d, 467 trims took at most 0.7 ps
# beyond the buffer's own delay; 1 ps is allowed.
set hold_cost 1.0

