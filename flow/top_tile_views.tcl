set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set views $::env(VIEWS)

# TILE AT ONE CORNER
# Each view is written in a session of its own corner, so that no view takes another corner's delays.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_2*.lib*]] {
  read_liberty $lib
}
read_db $::env(TILE_DB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# VIEWS
write_timing_model -library_name rtu_tile_$corner -cell_name rtu_tile $views/rtu_tile_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/rtu_tile.lef
}
