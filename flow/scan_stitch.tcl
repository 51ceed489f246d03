source flow/setup.tcl
load_stage 5_global_place
set block [ord::get_db_block]
set db [ord::get_db]

# FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    set x [[[lindex [$bterm getBPins] 0] getBBox] xMin]
    lappend ports [list $x $index]
  }
}
set chains [llength $ports]
set needed [expr {([llength $flops] + $chain_limit - 1) / $chain_limit}]
puts "SCAN [llength $flops] flops, $needed chains needed, $chains ports"
if {$chains < $needed} {
  error "SCAN $chains chains cannot hold [llength $flops] flops at $chain_limit each"
}

# ORDER
# The core is cut into one strip of equal count per chain, west to east. A chain climbs the west half of its strip
# and comes down the east half, so both of its ends lie at the pin edge.
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set up [lsort -integer -increasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  lappend order [concat $up $down]
}

# STITCH
# SDFH stores the complement of SI on QN, so a chain of odd length ends in an inverter and every chain
# gives out its scan_in value unchanged, delayed by its length.
set ports [lsort -integer -index 0 $ports]
set record [open $build/scan_chains.txt w]
set inverter [$db findMaster INVx2_ASAP7_75t_L]
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < $chains} {incr chain} {
  set index [lindex $ports $chain 1]
  set input [$block findBTerm "scan_in\[$index\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $input connect $net
  }
  set members [lindex $order $chain]
  foreach member $members {
    set inst [lindex $member 2]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $net
    }
  }
  set output [$block findBTerm "scan_out\[$index\]"]
  set out_net [$output getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
    $output connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      if {[regexp {^TIE} [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set odd [expr {[llength $members] % 2}]
  set end [odb::dbInst_create $block [expr {$odd ? $inverter : $buffer}] "scan_end_$index"]
  lassign [[lindex $members end 2] getLocation] x y
  $end setLocation $x $y
  $end setPlacementStatus PLACED
  [$end findITerm A] connect $net
  [$end findITerm Y] connect $out_net
  puts $record "chain $index length [llength $members] end [expr {$odd ? {inverter} : {buffer}}]"
  foreach member $members {
    puts $record "  [[lindex $member 2] getName]"
  }
}
close $record
puts "SCAN stitched $chains chains"

save_stage 6_scan_stitch
