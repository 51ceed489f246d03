source flow/setup.tcl
load_stage 4_scan_swap

# PLACEMENT
set_opt_config -keep_sizing_vt 1
global_placement -density $place_density -timing_driven

save_stage 5_global_place
