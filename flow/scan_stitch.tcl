source flow/setup.tcl
load_stage 5_global_place
set block [ord::get_db_block]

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
source flow/scan_chain.tcl
set ports [lsort -integer -index 0 $ports]
set record [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  stitch_chain [lindex $ports $chain 1] [lindex $order $chain] $record
}
close $record
puts "SCAN stitched $chains chains"

save_stage 6_scan_stitch
