# MACROS
# The SRAMs have a typical view only, so both corners read it and the constraints derate it.
set srams {fakeram7_256x256 fakeram_256x128 fakeram7_256x32}
foreach sram $srams {
  read_lef $platform/lef/$sram.lef
  read_liberty -corner ss $platform/lib/NLDM/$sram.lib
  read_liberty -corner ff $platform/lib/NLDM/$sram.lib
}
read_lef $build/views/rtu_tile.lef
read_liberty -corner ss $build/views/rtu_tile_SS.lib
read_liberty -corner ff $build/views/rtu_tile_FF.lib

# FLOORPLAN
set utilization 0.62                 ;# cells, SRAMs and tile outlines over the core, on the routed top
set growth 0.15                      ;# clock tree, SRAM hold and repair buffers over the scan netlist
set core_margin 1.08
set channel 5.4                      ;# between neighbouring tiles of a row
set tile_grid 0.432                  ;# common step of the sites and the M3 and M5 tracks
set sram_grid 2.16                   ;# common step of the rows and the M4 tracks
set sram_pitch 2.16                  ;# between the two macros of a back-to-back pair
set sram_gap 16.2                    ;# logic beside an SRAM pin edge
set halo_x 2.7                       ;# rows kept away from macro sides; the channels lose all of theirs
set halo_y 1.08
set tap_distance 25

# PINS
set hor_pin_layers {M4 M6}
set ver_pin_layers M7
set fill_span 160.0                  ;# fill pins over the centre of the north edge
set bus_span 120.0                   ;# AHB pins over the centre of the south edge

# POWER GRID
set supply_pin_layer M9
set rail_pitch 10.8                  ;# M6 and M7 straps
set strap_pitch 5.4                  ;# M5 straps
set mesh_pitch 21.6                  ;# M8 and M9 straps

# SCAN
set chain_limit 500
set scan_enable scan_en
set fabric_clock hclk

# PLACEMENT
set place_density 0.60
set max_fanout 32
# Repair may move a cell on a failing path to SLVT. The spine's logic came from synthesis at 1% SLVT, and the
# swap took placed slack from -161 to -149 ps at a 5.6% share.
set keep_vt 0
set signal_layers M2-M7
set clock_layers M4-M7

# CLOCK TREE
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_wire_layer M5
# Paths across the spine lost up to 85 ps to the tree's skew, so the tree may spend skew where it gains slack. The
# builder keeps 56 ps back for what legalizing and routing add to such a tree, which took up all of the former
# limit of 30 ps, so the limit is 70 ps. Tile pins count with their insertion delay.
set clock_useful_skew 35             ;# ps
set clock_useful_limit 70            ;# ps
# Input ports are timed from the register nearest the mean clock arrival, which sits behind a clock gate. The
# registers that capture the result handshake and the fill port from their pins hang on plain leaves, up to 73 ps
# earlier (top-signoff-3: result_data missed by 8.9 ps). Their leaves get one more buffer after the tree; their
# outputs drive ports or short paths into the fill write register, which can afford the later launch.
set late_capture {{^result_data\\\[} {^u_fill\.capture_}}   ;# instance names, brackets escaped
set late_capture_buffer BUFx4f_ASAP7_75t_L
# Sign-off read the routed top's hold at FF within 0.4 ps of the router, and flat timing across both levels 1.8 ps
# below sign-off, so 5 ps over the constraints' own 8 ps of uncertainty covers both.
set hold_margin 5                    ;# ps at FF
# Sign-off's extraction read the routed top 8 ps slower at SS than the router's own did (top-signoff-2), so the
# ECO stage repairs setup to 10 ps above zero. Earlier stages repair to zero: with the margin there, global route
# ended at -34.6 ps and -1,244 ps TNS against -8.7 ps and -48 ps without it.
set setup_margin 10                  ;# ps at SS, ECO stage
# The kit's delay cells are barred with the other fractional drives, but they give hold repair more delay for
# their area than a buffer, so it alone may use them.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ROUTING
# Routing starts on M2, as the signal layers do, and pin access still reaches down to M1. Given M1, the router
# kept it as the design's lowest signal layer. M8 and M9 carry only the supply mesh.
set route_bottom M2
set route_top M7

# ECO
# A second round of repair on the routed wires took setup from -14.8 to -13.3 ps, a third is not worth its route.
set eco_rounds 2

# FINISH
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
