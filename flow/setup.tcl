# PLATFORM
set design $::env(DESIGN)
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
# Setup is timed at SS and hold also at FF.
define_corners ss ff
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_2*.lib*]] {
  read_liberty -corner ss $lib
}
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_FF_nldm_2*.lib*]] {
  read_liberty -corner ff $lib
}
source flow/$design.tcl

# CELLS
# Synthesis chooses the SLVT cells within their share of 35%. Layout keeps each cell's threshold when it resizes,
# and its buffers, flops, clock gates and ties are LVT. DFFHQx4 has no scan twin.
set_dont_use {DFFHQx4_* DFFLQ* *x1p*_ASAP7_* *xp*_ASAP7_*}
set_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL HB*_ASAP7_75t_SL DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL TIE*_ASAP7_75t_SL}

# STAGES
proc load_stage {name} {
  read_db $::build/$name.odb
  read_sdc $::env(SDC)
  source $::platform/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Cells that a stage adds get their supply pins joined by the grid's rules before it is saved.
proc save_stage {name} {
  global_connect
  write_db $::build/$name.odb
  write_def $::build/$name.def
}
