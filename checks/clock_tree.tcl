source checks/flat_session.tcl
set insertion_limit 640.0            ;# ps from the clk pin to any flop
set skew_limit 120.0                 ;# ps between any two flops of clk

# ARRIVALS AT SS
# Each flop's arrival is taken midway between its early and late arrival, which takes the constraints'
# derate back out. Macros' clock pins are not flops and are left out.
set flops {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    lappend failures "no clock arrival at [get_full_name $pin]"
    continue
  }
  lappend flops [list [expr {($late + $early) / 2.0}] [get_full_name $pin]]
}
if {![llength $flops]} {
  lappend failures "no flop is clocked by clk"
}

# FIGURES
set lines [list "design $design, netlists $::env(CHECK_NETLISTS)" "parasitics $::env(CHECK_TOP_SPEF)"]
if {[llength $tiles]} {
  lappend lines "[llength $tiles] tiles with $::env(CHECK_TILE_SPEF)"
}
lappend lines "clk arrivals at SS, functional mode, [llength $flops] flops"
if {[llength $flops]} {
  set flops [lsort -real -index 0 $flops]
  lassign [lindex $flops 0] earliest first
  lassign [lindex $flops end] latest last
  set skew [expr {$latest - $earliest}]
  lappend lines [format "insertion delay %.1f ps at %s (limit %.0f ps)" $latest $last $insertion_limit]
  lappend lines [format "earliest flop %.1f ps at %s" $earliest $first]
  lappend lines [format "skew %.1f ps (limit %.0f ps)" $skew $skew_limit]

  # BY LEVEL
  # The spread inside each tile instance and among the top's own flops shows where the skew comes from.
  set tile_names [lmap tile $tiles {get_full_name $tile}]
  set groups {}
  foreach flop $flops {
    lassign $flop arrival name
    set group [lindex [split $name /] 0]
    if {$group ni $tile_names} {
      set group $design
    }
    dict lappend groups $group $arrival
  }
  lappend lines [format "%-8s %7s %10s %10s" group flops "first ps" "last ps"]
  foreach group [lsort [dict keys $groups]] {
    set arrivals [dict get $groups $group]
    lappend lines [format "%-8s %7d %10.1f %10.1f" $group [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
  }
  if {$latest > $insertion_limit} {
    lappend failures [format "insertion delay %.1f ps is over %.0f ps" $latest $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "skew %.1f ps is over %.0f ps" $skew $skew_limit]
  }
}

# VERDICT
foreach failure $failures {
  lappend lines "FAIL $failure"
}
lappend lines [expr {[llength $failures] ? "FAIL clock tree" : "PASS clock tree"}]
set report [open $report_path w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
exit [expr {[llength $failures] ? 1 : 0}]
