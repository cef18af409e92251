# Router top layout settings for the place-and-route tool

# Price period above area, since the top's cells fill a few percent of its rows
set_opt_config -area_per_period 20
set_effort high

# Estimate wires by the kit's extraction rules
# The long spine nets came out 150 ps slower on their routes than the plain wire values foretold, which
# left their repair to the global routes. Estimates by the rules come within 50 ps.
set_extraction_rules_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

