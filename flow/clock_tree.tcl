source flow/setup.tcl
load_stage 7_place
set_max_fanout $max_fanout [current_design]
set_opt_config -keep_sizing_vt 1

# PORT BUFFERS
buffer_ports -inputs -outputs
detailed_placement

# TREE
# The platform prices clock wires at about 51 ohm/um, as on M2. The tree is routed on M4 to M6, so it is priced as M5.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew_limit

# CONSTRAINTS BEHIND THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# REPAIR
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
report_cts -out_file $build/reports/cts_tree.rpt
report_clock_skew -scenes ss -digits 1 > $build/reports/cts_skew.rpt
report_checks -path_delay max -scenes ss -group_path_count 10 -format end -digits 1 > $build/reports/cts_ends.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format end -digits 1 > $build/reports/cts_hold_ends.rpt
report_checks -path_delay max -scenes ss -digits 1 -fields {slew cap fanout} > $build/reports/cts_path.rpt
report_design_area > $build/reports/cts_summary.rpt
report_tns -max -digits 1 >> $build/reports/cts_summary.rpt
report_clock_latency -scenes ss -digits 1 >> $build/reports/cts_summary.rpt
report_cell_usage >> $build/reports/cts_summary.rpt

save_stage 8_cts
