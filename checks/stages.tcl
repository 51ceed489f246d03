set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(CHECK_DESIGN)
set report_path $::env(CHECK_REPORT)
set spread_limit 100.0               ;# ps between the best and worst stage
set stages 10

# SLOW CORNER
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_2*.lib*]] {
  read_liberty $lib
}
if {![file exists $design]} {
  puts "FAIL no design $design"
  exit 1
}
if {[file extension $design] eq ".def"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_def $design
} else {
  read_db $design
}

# FUNCTIONAL MODE
# A routed tile is timed with propagated clocks on its extracted wires, a placed one with ideal clocks on
# wires estimated from placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built $routed
read_sdc $::env(CHECK_SDC)
source $platform/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  set spef [file rootname $report_path].spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set parasitics "extracted, propagated clocks"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement, ideal clocks"
}

# WORST SLACK BY STAGE
set lines [list "design $design" "setup at SS, functional mode, parasitics $parasitics" \
  [format "%-6s %10s %10s  %s" stage registers "slack ps" "worst endpoint"]]
set failures {}
set slacks {}
for {set stage 1} {$stage <= $stages} {incr stage} {
  set data [get_pins -quiet -of_objects [get_cells -quiet u_lane*.s${stage}_*] -filter "lib_pin_name == D"]
  set path [expr {[llength $data] ? [find_timing_paths -to $data -path_delay max -group_path_count 1] : {}}]
  if {![llength $data]} {
    lappend failures "stage s$stage has no registers"
    lappend lines [format "%-6s %10d %10s" s$stage 0 -]
    continue
  }
  if {![llength $path]} {
    lappend failures "stage s$stage has no constrained path"
    lappend lines [format "%-6s %10d %10s" s$stage [llength $data] -]
    continue
  }
  set slack [get_property $path slack]
  lappend slacks $slack
  set endpoint [get_full_name [get_property $path endpoint]]
  lappend lines [format "%-6s %10d %10.1f  %s" s$stage [llength $data] $slack $endpoint]
}

# SPREAD
if {[llength $slacks]} {
  set spread [expr {[tcl::mathfunc::max {*}$slacks] - [tcl::mathfunc::min {*}$slacks]}]
  lappend lines [format "spread %.1f ps (limit %.0f ps)" $spread $spread_limit]
  if {$spread > $spread_limit} {
    lappend failures [format "stage slacks spread %.1f ps, over %.0f ps" $spread $spread_limit]
  }
}
foreach failure $failures {
  lappend lines "FAIL $failure"
}
lappend lines [expr {[llength $failures] ? "FAIL stage balance check" : "PASS stage balance check"}]
set report [open $report_path w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[llength $failures]} {
  exit 1
}
