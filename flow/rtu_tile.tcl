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
set keep_vt 1                        ;# synthesis alone picks the SLVT cells
set signal_layers M2-M6
set clock_layers M4-M6

# CLOCK TREE
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_wire_layer M5
set clock_skew_limit 20              ;# ps, inside the port skew limit of 30 ps
set hold_margin 10                   ;# ps at FF, for the top's flat timing

# ROUTING
# Wires start at M2 and reach the cells' M1 pins by vias. With M1 wires allowed, the router's pin access crossed
# the pins' V0 cuts (V0.M1.AUX.3 at sign-off). Nothing is routed above M6, which carries the supply pins.
set route_bottom M2
set route_top M6

# ECO
set eco_rounds 1                     ;# the routed tile meets timing without an ECO

# FINISH
# Decap cells are left out, because they can break spacing to wires that are already routed.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
