source flow/setup.tcl
source flow/route_checks.tcl
set ::clock_tree_built 1
load_stage 9_global_route

# DETAILED ROUTE
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer $route_bottom -top_routing_layer $route_top
check_antennas -report_file $build/reports/route_antennas.rpt
write_route_result $build/reports/route_result.rpt

# ROUTED REPORTS
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_routed route

save_stage 10_route
