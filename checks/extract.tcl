set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(CHECK_DB)
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(CHECK_SPEF)
