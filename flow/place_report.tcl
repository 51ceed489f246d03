report_worst_slack -max -digits 1 > $build/reports/place_wns.rpt
report_tns -digits 1 > $build/reports/place_tns.rpt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $build/reports/place_ends.rpt
report_checks -path_delay max -digits 1 -fields {slew cap fanout} > $build/reports/place_path.rpt
report_design_area > $build/reports/place_area.rpt

# UTILIZATION AND CELLS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
array set flavour {L 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
    incr flavour($vt)
  }
  incr cells
}
set summary [open $build/reports/place_summary.rpt w]
puts $summary [format "cells %d (LVT %d, SLVT %d, SLVT share %.1f%%)" $cells $flavour(L) $flavour(SL) [expr {100.0 * $flavour(SL) / $cells}]]
puts $summary [format "utilization %.1f%% (cells %.1f um2, core %.1f um2)" [expr {100.0 * $cell_area / $core_area}] $cell_area $core_area]
puts $summary [format "setup wns %.1f ps, tns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $summary
