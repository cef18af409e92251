# Router top layout settings for the place-and-route tool

# Price period above area, since the top's cells fill a few percent of its rows
set_opt_config -area_per_period 20
set_effort high

# Estimate wires by the kit's extraction rules
# The long spine nets came out 150 ps slower on their routes than the plain wire values foretold, which
# left their repair to the global routes. Estimates by the rules come within 50 ps.
set_extraction_rules_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules


# Let repair choose among all buffers
# With the choice pruned, the row bus wires from the spine registers were repeated by chains of BUFx2 and BUFx3
# at 75 to 100 ps a stage (placed slack -19.1 ps into the row_in pins); with all buffers, +10.7 ps.
set_opt_config -disable_buffer_pruning 1

# No buffering against crosstalk
# Without this, repair buffers every net into or over the tiles for sharper edges against switching neighbours
# (RSZ-9972): 13,570 buffers in 11,778 nets at the global route, which took the row bus and congestion paths
# from -72 ps to -182 ps. No limit of the specification asks for crosstalk cures, and sign-off times without them.
set_signoff_parts -noise_cures 0


# Routed repair for the ECO's last step
# After the ECO's own rounds and the tiles' clock delays, the tool's routed repair extracts, repairs, routes
# and extracts again in rounds of its own, undoing a round that loses. Without the clock delays it took
# setup from -4.23 to -0.22 ps; after them, from -1.9 ps to +3.38 ps with a setup margin of 2 ps and to
# +4.22 ps with 8. On the tile with link inputs at a minimum of 15 ps, margins of 12 ps for setup and 8 ps for
# hold took the ECO from +7.70 and +7.35 ps (margins 8 and 5) to +10.62 and +8.31 ps with no tile clock
# delayed, which leaves room for the 4 ps that sign-off read below the flow in the top's run 5. It runs with
# scan shift off, as the ECO's setup repair does.
proc repair_routed {reports} {
  global platform
  set_case_analysis 0 [get_ports scan_en]
  repair_routed_timing -rounds 3 -setup_margin 12 -hold_margin 8 -all_gains \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
  unset_case_analysis [get_ports scan_en]
}
