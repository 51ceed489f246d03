# FLOORPLAN
set utilization 0.68                 ;# standard cells over the core, on the routed tile
set growth 0.09                      ;# clock tree, hold and repair buffers over the scan netlist
set aspect 2.0                       ;# width over height, long side on the spine
set core_margin 1.08
set pin_edge bottom
set pin_layers {M3 M5}

# POWER GRID
set supply_pin_layer M6

# SCAN
set chain_limit 500
set scan_enable scan_en

# PLACEMENT
set place_density 0.72
set max_fanout 32
set signal_layers M2-M6
set clock_layers M4-M6
