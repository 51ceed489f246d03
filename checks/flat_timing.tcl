source checks/flat_session.tcl
set pending_path $::env(CHECK_PENDING)
set checks {{setup max ss} {hold min ss} {hold min ff}}

# SLACK BY CORNER
set lines [list "design $design, netlists $::env(CHECK_NETLISTS)" "parasitics $::env(CHECK_TOP_SPEF)"]
if {[llength $tiles]} {
  lappend lines "[llength $tiles] tiles with $::env(CHECK_TILE_SPEF)"
}
lappend lines "functional mode, propagated clocks" \
  [format "%-6s %-6s %10s %12s %10s  %s" check corner "WNS ps" "TNS ps" failing "worst endpoint"]
set negative {}
set worst_paths {}
foreach entry $checks {
  lassign $entry kind delay corner
  set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 10000000 \
    -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
  set worst [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
  if {![llength $worst]} {
    lappend failures "no $kind path at [string toupper $corner]"
    continue
  }
  set worst [lindex $worst 0]
  set wns [get_property $worst slack]
  set tns 0.0
  foreach end $ends {
    set tns [expr {$tns + [get_property $end slack]}]
  }
  set endpoint [get_full_name [get_property $worst endpoint]]
  lappend lines [format "%-6s %-6s %10.1f %12.1f %10d  %s" $kind [string toupper $corner] $wns $tns [llength $ends] \
    $endpoint]
  if {$wns < 0} {
    lappend negative [format "%s WNS %.1f ps at %s" $kind $wns [string toupper $corner]]
    lappend worst_paths [list $kind $corner [lrange $ends 0 9]]
  }
}

# WORST ENDPOINTS
foreach entry $worst_paths {
  lassign $entry kind corner ends
  lappend lines "worst $kind endpoints at [string toupper $corner]:"
  foreach end $ends {
    lappend lines [format "  %8.1f  %s <- %s" [get_property $end slack] [get_full_name [get_property $end endpoint]] \
      [get_full_name [get_property $end startpoint]]]
  }
}

# PENDING
# Negative slack fails unless signoff/pending lists this check under its own key.
set listed 0
if {[file readable $pending_path]} {
  set pending [open $pending_path]
  foreach line [split [read $pending] "\n"] {
    if {[lindex $line 0] eq "check-flat-timing"} {
      set listed 1
    }
  }
  close $pending
}
if {[llength $negative]} {
  if {$listed} {
    lappend lines "negative slack listed in $pending_path: [join $negative {, }]"
  } else {
    lappend failures "negative slack not listed in $pending_path: [join $negative {, }]"
  }
}

# VERDICT
foreach failure $failures {
  lappend lines "FAIL $failure"
}
lappend lines [expr {[llength $failures] ? "FAIL flat timing" : "PASS flat timing"}]
set report [open $report_path w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
exit [expr {[llength $failures] ? 1 : 0}]
