source flow/setup.tcl
load_stage 6_scan_stitch
set_max_fanout $max_fanout [current_design]
set_opt_config -keep_sizing_vt $keep_vt

# GLOBAL PLACEMENT
global_placement -incremental -density $place_density -timing_driven
estimate_parasitics -placement

# REPAIR
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
source flow/place_report.tcl

save_stage 7_place
