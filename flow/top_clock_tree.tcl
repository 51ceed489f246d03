source flow/setup.tcl
load_stage 7_place
set_max_fanout $max_fanout [current_design]
set_opt_config -keep_sizing_vt 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PORT BUFFERS
buffer_ports -inputs -outputs
detailed_placement

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on one macro tree with the tiles, clocked well ahead of the registers that
# drive and capture them. Their clock pins are taken off the clock net here and hung on the register tree below.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    lappend sram_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "CLOCK [llength $sram_pins] SRAM clock pins taken off the tree"

# TREE
# The tile pins are sinks with the insertion delay of their timing model, so the tree reaches them earlier by the
# tile's own tree and both levels end at the same flop latency.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew_limit

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin joins the nearest leaf net that drives flops from its own clock port through buffers alone,
# so that it sees the latency of the flops next to it. Leaves of clock gates come earlier and are passed over.
proc port_through_buffers {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops == 0} {
    continue
  }
  set port [port_through_buffers $net]
  if {$port ne ""} {
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y $net $port]
  }
}

foreach entry $sram_pins {
  lassign $entry pin port
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf x y net leaf_port
    if {$leaf_port ne $port} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "CLOCK no leaf of $port for [[$pin getInst] getName]"
  }
  $pin connect $best
  puts [format "CLOCK %s on %s, %.1f um from its driver" [[$pin getInst] getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}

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
report_clock_skew -scenes ss -include_internal_latency -digits 1 > $build/reports/cts_skew.rpt
report_checks -path_delay max -scenes ss -group_path_count 10 -format end -digits 1 > $build/reports/cts_ends.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format end -digits 1 > $build/reports/cts_hold_ends.rpt
report_checks -path_delay max -scenes ss -digits 1 -fields {slew cap fanout} > $build/reports/cts_path.rpt
report_design_area > $build/reports/cts_summary.rpt
report_tns -max -digits 1 >> $build/reports/cts_summary.rpt
report_worst_slack -min -digits 1 >> $build/reports/cts_summary.rpt
report_cell_usage >> $build/reports/cts_summary.rpt

# BOTH LEVELS
# Insertion delay and skew are judged from the clk pin to every flop of both levels, a tile's flops by the clock
# tree delay of its model. The derates are taken off for this report alone, since the limits hold without them.
unset_timing_derate
set levels $build/reports/cts_levels.rpt
report_clock_latency -clock clk -scenes ss -include_internal_latency -digits 1 > $levels
report_clock_latency -clock clk -scenes ff -include_internal_latency -digits 1 >> $levels
set file [open $levels a]
puts $file [format "\nmean latency of the top's flops %.1f ps at SS, %.1f ps at FF" \
  [mean_clock_arrival clk ss] [mean_clock_arrival clk ff]]
close $file
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set file [open $levels a]
    puts $file "\n[$inst getName]/clk at SS"
    close $file
    report_arrival -scene ss -digits 1 [get_pins "[$inst getName]/clk"] >> $levels
  }
}

save_stage 8_cts
