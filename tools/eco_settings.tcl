# PRICE OF SPEED
# The router's repair weighs each step's area against the period it gains, and by default it stopped the routed
# top's repair at -31 ps with half of the core free. The top's area is set by its macros and tiles, so speed is
# priced higher there.
set_opt_config -area_per_period 20
