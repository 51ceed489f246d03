source flow/setup.tcl
set ::clock_tree_built 1
load_stage 8_cts
set_max_fanout $max_fanout [current_design]
set_opt_config -keep_sizing_vt 1

# GLOBAL ROUTE
# Overflow is kept so that the database can be looked at, and the stage fails on it at the end.
set congestion $build/reports/global_route_congestion.rpt
file delete $congestion
global_route -allow_congestion -verbose -congestion_report_file $congestion
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
# No repair_design here. On global routes it buffered about 25,000 nets into or over the tiles for sharper edges
# that no slew or load limit asks for, at 50 ps of setup, and every limit was met without it.
global_route -start_incremental
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ANTENNAS
# The kit has no diode cell, so any violation is cured with metal bridges.
if {[check_antennas] > 0} {
  repair_antennas -jumper_only
}

# OVERFLOW
# The congestion report holds one entry for each gcell edge that lacks tracks, with the tracks that it lacks.
set edges 0
set overflow 0
if {[file exists $congestion]} {
  set report [open $congestion]
  foreach line [split [read $report] \n] {
    if {[regexp {congestion:(\d+)} $line -> tracks]} {
      incr edges
      incr overflow $tracks
    }
  }
  close $report
}
set result [open $build/reports/global_route_result.rpt w]
puts $result "overflow $overflow tracks on $edges gcell edges"
close $result

# REPORTS
report_checks -path_delay max -scenes ss -group_path_count 10 -format end -digits 1 > $build/reports/global_route_ends.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format end -digits 1 > $build/reports/global_route_hold_ends.rpt
report_checks -path_delay max -scenes ss -digits 1 -fields {slew cap fanout} > $build/reports/global_route_path.rpt
report_design_area > $build/reports/global_route_summary.rpt
report_tns -max -digits 1 >> $build/reports/global_route_summary.rpt
report_worst_slack -min -digits 1 >> $build/reports/global_route_summary.rpt
report_clock_latency -clock clk -scenes ss -include_internal_latency -digits 1 >> $build/reports/global_route_summary.rpt
report_cell_usage >> $build/reports/global_route_summary.rpt

save_stage 9_global_route

if {$overflow > 0} {
  error "GLOBAL ROUTE $overflow tracks short on $edges gcell edges"
}
