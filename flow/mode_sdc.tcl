set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7

# SLOW CORNER
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_2*.lib*]] {
  read_liberty $lib
}
foreach sram {fakeram7_256x256 fakeram_256x128 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$sram.lib
}
read_liberty $build/views/rtu_tile_SS.lib
read_db $build/final.odb
read_spef $::env(VIEW_SPEF)

# MODE
# The port budgets count from the mean clock arrival of the routed tree, as sign-off times them, so the clocks
# are taken as built and the delays are written against a register near that mean.
set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -digits 4 $::env(VIEW_SDC)
