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
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_useful_limit \
  -useful_skew $clock_useful_skew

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

# SCAN ORDER BY LEAF
# The chains were stitched by location before the tree existed, so many links cross between its leaves, and each
# such link needed hold buffers. A shift link inside one leaf meets hold at FF unaided, so the core flops are
# stitched again here, leaf by leaf.
proc clock_leaf {inst} {
  [[$inst findITerm CLK] getNet] getName
}

proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# The top's chains are traced from their scan_in ports, through any buffers that placement put on the links. The
# tiles' chains have no flop at the top.
proc next_in_chain {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

set chain_orders {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set members {}
  while {[set flop [next_in_chain $net]] ne ""} {
    lappend members $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {![llength $members]} {
    continue
  }
  dict set chain_orders $index $members
  dict set first_nets $index [[[lindex $members 0] findITerm SI] getNet]
}
set old_orders $chain_orders

# The core flops are dealt out again, leaf by leaf from west to east, in the lengths that the chains had, so that
# the chains stay strips with their ports. Each chain keeps its last flop, which carries its end to scan_out, and
# climbs the west half of its strip and comes down the east half as before. The last chain holds the fabric
# clock's flops and keeps its order.
set chain_indices [lsort -integer [dict keys $chain_orders]]
set core_indices {}
foreach index [lrange $chain_indices 0 end-1] {
  set pin [lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0]
  lappend core_indices [list [[$pin getBBox] xMin] $index]
}
set core_indices [lmap entry [lsort -integer -index 0 $core_indices] {lindex $entry 1}]

proc centres {flops} {
  set sums {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    dict update sums [clock_leaf $flop] entry {
      lassign [expr {[info exists entry] ? $entry : {0 0 0}}] sx sy count
      set entry [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
    }
  }
  set result {}
  dict for {leaf entry} $sums {
    lassign $entry sx sy count
    dict set result $leaf [list [expr {$sx / $count}] [expr {$sy / $count}]]
  }
  return $result
}

set pool {}
foreach index $core_indices {
  lappend pool {*}[lrange [dict get $chain_orders $index] 0 end-1]
}
set centre [centres $pool]
set pool [lmap flop $pool {
  lassign [dict get $centre [clock_leaf $flop]] x y
  list $x [clock_leaf $flop] [lindex [$flop getLocation] 1] $flop
}]
set pool [lmap entry [lsort -integer -index 0 [lsort -index 1 [lsort -integer -index 2 $pool]]] {lindex $entry 3}]

set start 0
foreach index $core_indices {
  set members [dict get $chain_orders $index]
  set segment [lrange $pool $start [expr {$start + [llength $members] - 2}]]
  incr start [expr {[llength $members] - 1}]
  set pieces [centres $segment]
  set by_x [lsort -real -index 1 [lmap {leaf xy} $pieces {list $leaf [lindex $xy 0]}]]
  set half [expr {[llength $by_x] / 2}]
  set rank {}
  foreach entry [lsort -real -increasing -index 1 [lmap entry [lrange $by_x 0 [expr {$half - 1}]] {
      list [lindex $entry 0] [lindex [dict get $pieces [lindex $entry 0]] 1]}]] {
    dict set rank [lindex $entry 0] [list [dict size $rank] 1]
  }
  foreach entry [lsort -real -decreasing -index 1 [lmap entry [lrange $by_x $half end] {
      list [lindex $entry 0] [lindex [dict get $pieces [lindex $entry 0]] 1]}]] {
    dict set rank [lindex $entry 0] [list [dict size $rank] -1]
  }
  set keyed [lmap flop $segment {
    lassign [dict get $rank [clock_leaf $flop]] order direction
    list $order [expr {$direction * [lindex [$flop getLocation] 1]}] $flop
  }]
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
  dict set chain_orders $index [concat $ordered [lrange $members end end]]
}

# The old links are taken apart first, so that cells that only served them can go.
set released {}
foreach index $core_indices {
  foreach flop [dict get $old_orders $index] {
    set si [$flop findITerm SI]
    lappend released [[$si getNet] getName]
    $si disconnect
  }
}

set links 0
foreach index $core_indices {
  set members [dict get $chain_orders $index]
  set net [dict get $first_nets $index]
  set leaf ""
  foreach flop $members {
    [$flop findITerm SI] connect $net
    if {$leaf ne "" && [clock_leaf $flop] ne $leaf} {
      incr links
    }
    set leaf [clock_leaf $flop]
    set net [[$flop findITerm QN] getNet]
  }
}

set record [open $build/scan_chains.txt w]
foreach index $chain_indices {
  set members [dict get $chain_orders $index]
  puts $record "chain $index length [llength $members] end [expr {[llength $members] % 2 ? {inverter} : {buffer}}]"
  foreach flop $members {
    puts $record "  [$flop getName]"
  }
}
close $record

# Buffers that drove only old links are removed, with their own drivers where those are left without loads.
set removed 0
while {[llength $released]} {
  set released [lassign $released name]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[has_loads $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend released [$input getName]
  incr removed
}
puts "SCAN [llength $core_indices] core chains dealt out by clock leaf, $links steps between leaves, $removed buffers removed"

# LATE CAPTURE
# The port capture registers named in the design's settings move behind one more buffer on each leaf they share,
# all of a leaf's such registers behind one buffer placed at their centre.
set late_leaves {}
foreach pattern $late_capture {
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    dict lappend late_leaves [[$clock_pin getNet] getName] $inst
  }
}
if {![dict size $late_leaves]} {
  error "CLOCK no register matches $late_capture"
}
set late_count 0
dict for {leaf flops} $late_leaves {
  set sx 0
  set sy 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    incr sx $x
    incr sy $y
  }
  set n [llength $flops]
  set location [list [expr {$sx / $n / double($dbu)}] [expr {$sy / $n / double($dbu)}]]
  set pins {}
  foreach flop $flops {
    set pin [sta::find_pin "[$flop getName]/CLK"]
    if {$pin eq "NULL" || [get_full_name $pin] ne "[string map {\\[ [ \\] ]} [$flop getName]]/CLK"} {
      error "CLOCK no single clock pin of [$flop getName]"
    }
    lappend pins $pin
  }
  insert_buffer -buffer_cell $late_capture_buffer -location $location -buffer_name late_capture \
    -net_name late_capture_clk -load_pins $pins
  incr late_count $n
}
puts "CLOCK $late_count port capture registers on [dict size $late_leaves] later leaves"

# CONSTRAINTS BEHIND THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# REPAIR
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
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
