# Router top layout settings for the place-and-route tool

# Price period above area, since the top's cells fill a few percent of its rows
set_opt_config -area_per_period 20
set_effort high
