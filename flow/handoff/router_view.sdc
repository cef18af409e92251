# Router timing view, reset pins

# The view writer leaves out the reset exceptions, which end at the synchronizers' first stages. It would time
# each reset pin as a synchronous input, with a hold check and with the clock tree's latency taken off its setup
# time, where the pin is bounded without that latency. Each pin reaches only its synchronizer, so the view
# carries no check on it, and the chip constraints (router.chip.sdc) give the bound instead.
set_false_path -from [get_ports rst_n]
set_false_path -from [get_ports ring_rst_n]
