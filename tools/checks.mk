# SCAN SHIFT SIMULATION
# The netlist starts from X in four states, so an open or miswired chain ends in X or wrong bits.
SIMULATE_NETLIST = poppy sim --threads 4 --build-threads 4
