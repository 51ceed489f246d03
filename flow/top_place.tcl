source flow/setup.tcl
load_stage 6_scan_stitch
set_max_fanout $max_fanout [current_design]
set_opt_config -keep_sizing_vt $keep_vt

# GLOBAL PLACEMENT
global_placement -incremental -density $place_density -timing_driven

# REPAIR
# The constraints hold test_mode off, so repair would leave its net and its inverted copies unbuffered, though
# they switch in scan test. The constant is lifted for the electrical repair and put back for timing.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
read_sdc $::env(SDC)
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
source flow/place_report.tcl

save_stage 7_place
