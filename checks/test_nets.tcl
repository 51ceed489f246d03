# STAGE
# A layout stage is read with the flow's own libraries and constraints. A routed stage is extracted, a placed one
# estimated.
source flow/setup.tcl
set stage $::env(CHECK_STAGE)
if {![file exists $build/$stage.odb]} {
  puts "FAIL no database $build/$stage.odb"
  exit 1
}
set ::clock_tree_built [expr {[file exists $build/8_cts.odb] && $stage ni {5_global_place 6_scan_stitch 7_place}}]
load_stage $stage
set block [ord::get_db_block]

# TEST NETS
# The nets of test_mode and scan_en are followed through buffers and inverters to the logic they set. The
# constants that the constraints put on them are lifted, so that each net is judged as it switches in test.
set ports {}
foreach name {test_mode scan_en} {
  if {[$block findBTerm $name] ne "NULL"} {
    lappend ports $name
  }
}
if {![llength $ports]} {
  puts "FAIL $design has no test_mode or scan_en port"
  exit 1
}
set nets {}
set queue [lmap name $ports {[$block findBTerm $name] getNet}]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
    continue
  }
  dict set nets [$net getName] $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}
unset_case_analysis [get_ports $ports]
if {[regexp {^(10_route|11_eco|12_port_eco|final)$} $stage]} {
  set_extraction_rules_file $platform/rcx_patterns.rules
  extract_parasitics -for_timing
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics estimated
}

# LIMITS AT SS
set pins {}
dict for {name net} $nets {
  foreach iterm [$net getITerms] {
    dict set pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
  }
}
set full [file rootname $::env(CHECK_REPORT)].all
report_check_types -max_slew -max_capacitance -violators -scenes ss -digits 1 > $full
set misses {}
set file [open $full]
foreach line [split [read $file] \n] {
  if {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
    if {[dict exists $pins $pin] || [dict exists $pins [string map {\\ {}} $pin]]} {
      lappend misses [format "%-50s limit %8.1f value %8.1f slack %8.1f" $pin $limit $value $slack]
    }
  }
}
close $file
file delete $full

# REPORT
set report [open $::env(CHECK_REPORT) w]
puts $report "design $design, stage $stage, parasitics $parasitics, SS, case analysis lifted on [join $ports {, }]"
puts $report "[dict size $nets] nets, [dict size $pins] pins"
foreach miss $misses {
  puts $report $miss
}
if {[llength $misses]} {
  puts $report "FAIL [llength $misses] slew or capacitance misses on the test nets"
} else {
  puts $report "PASS no slew or capacitance miss on the test nets"
}
close $report
if {[llength $misses]} {
  exit 1
}
