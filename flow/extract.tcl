set build $::env(BUILD)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

# ONE CORNER
# The kit's extraction rules hold a single model, which sign-off takes for the slow, typical and fast corners
# alike, so every corner's file is extracted with model 0.
set rules $platform/rcx_patterns.rules
set model [dict get {SS 0 TT 0 FF 0} $corner]
read_db $build/final.odb
source $platform/setRC.tcl
define_process_corner -ext_model_index $model $corner

# PARASITICS
extract_parasitics -ext_model_file $rules
write_spef $::env(VIEW_SPEF)
