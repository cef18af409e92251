# Registers whose next state the release 1.1 patch changes
# Only the generators: their step takes the feedback word of the own router and the own group.
u_input*.u_lfsr.value*
