source flow/setup.tcl
set ::clock_tree_built 1
load_stage 8_cts
set_max_fanout $max_fanout [current_design]
set_opt_config -keep_sizing_vt 1

# GLOBAL ROUTE
global_route -verbose -congestion_report_file $build/reports/global_route_congestion.rpt
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ANTENNAS
# The kit has no diode cell, so any violation is cured with metal bridges.
if {[check_antennas] > 0} {
  repair_antennas -jumper_only
}

# GLOBAL ROUTE REPORTS
report_checks -path_delay max -scenes ss -group_path_count 10 -format end -digits 1 > $build/reports/global_route_ends.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format end -digits 1 > $build/reports/global_route_hold_ends.rpt
report_checks -path_delay max -scenes ss -digits 1 -fields {slew cap fanout} > $build/reports/global_route_path.rpt
report_design_area > $build/reports/global_route_summary.rpt
report_tns -max -digits 1 >> $build/reports/global_route_summary.rpt
report_clock_latency -scenes ss -digits 1 >> $build/reports/global_route_summary.rpt
report_cell_usage >> $build/reports/global_route_summary.rpt

save_stage 9_global_route

# DETAILED ROUTE
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer $route_bottom -top_routing_layer $route_top
check_antennas -report_file $build/reports/route_antennas.rpt

# UNROUTED NETS
source flow/route_checks.tcl
write_route_result $build/reports/route_result.rpt

# ROUTED REPORTS
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_clock_skew -scenes ss -digits 1 > $build/reports/route_skew.rpt
report_checks -path_delay max -scenes ss -group_path_count 10 -format end -digits 1 > $build/reports/route_ends.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format end -digits 1 > $build/reports/route_hold_ends.rpt
report_checks -path_delay max -scenes ss -digits 1 -fields {slew cap fanout} > $build/reports/route_path.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $build/reports/route_limits.rpt
report_design_area > $build/reports/route_summary.rpt
report_tns -max -digits 1 >> $build/reports/route_summary.rpt
report_clock_latency -scenes ss -digits 1 >> $build/reports/route_summary.rpt
report_cell_usage >> $build/reports/route_summary.rpt

save_stage 10_route
