# Counts the signal nets with two or more pins that have no wire, and writes the count where the flow's checks
# read it.
proc write_route_result {file} {
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  set result [open $file w]
  puts $result "unrouted nets $unrouted"
  close $result
  return $unrouted
}

# Writes the routed timing and limit reports of a stage.
proc report_routed {stage} {
  set reports $::build/reports
  report_clock_skew -scenes ss -include_internal_latency -digits 1 > $reports/${stage}_skew.rpt
  report_checks -path_delay max -scenes ss -group_path_count 10 -format end -digits 1 > $reports/${stage}_ends.rpt
  report_checks -path_delay min -scenes ff -group_path_count 10 -format end -digits 1 > $reports/${stage}_hold_ends.rpt
  report_checks -path_delay max -scenes ss -digits 1 -fields {slew cap fanout} > $reports/${stage}_path.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/${stage}_limits.rpt
  report_design_area > $reports/${stage}_summary.rpt
  report_tns -max -digits 1 >> $reports/${stage}_summary.rpt
  report_worst_slack -min -digits 1 >> $reports/${stage}_summary.rpt
  report_clock_latency -clock clk -scenes ss -include_internal_latency -digits 1 >> $reports/${stage}_summary.rpt
  report_cell_usage >> $reports/${stage}_summary.rpt
}
