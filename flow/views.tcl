set design $::env(DESIGN)
set build $::env(BUILD)
set corner $::env(CORNER)
set views $build/views
set platform $::env(FLOW_HOME)/platforms/asap7

# ONE CORNER
# A session holds one corner only. With several loaded, every model would take the slow corner's delays.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_2*.lib*]] {
  read_liberty $lib
}
read_db $build/final.odb

# CONSTRAINTS
# The constraints have no driving cell, which would otherwise be counted into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

# VIEWS
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
