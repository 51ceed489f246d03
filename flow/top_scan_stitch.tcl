source flow/setup.tcl
load_stage 5_global_place
set block [ord::get_db_block]

# PORTS
# A chain whose scan_in drives a tile, directly or through the buffers that placement put in, belongs to that
# tile. The others are the top's own, and the last of them carries the fabric clock's flops, as the constraints
# time it.
proc reaches_tile {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq "rtu_tile"} {
        return 1
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return 0
}

set top_chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  if {![reaches_tile [$bterm getNet]]} {
    set x [[[lindex [$bterm getBPins] 0] getBBox] xMin]
    lappend top_chains [list $x $index]
  }
}
set top_chains [lsort -integer -index 1 $top_chains]
set fabric_chain [lindex $top_chains end 1]
set core_chains [lsort -integer -index 0 [lrange $top_chains 0 end-1]]

# FLOPS
# Each scan flop's clock is traced back through clock gates and buffers to its port.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set net NULL
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  error "SCAN no clock port found for [$inst getName]"
}

set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[clock_port $inst] eq $fabric_clock} {
    lappend fabric_flops [list $x $y $inst]
  } else {
    lappend core_flops [list $x $y $inst]
  }
}
set chains [llength $core_chains]
set needed [expr {([llength $core_flops] + $chain_limit - 1) / $chain_limit}]
puts "SCAN [llength $core_flops] core flops, $needed chains needed, $chains ports"
puts "SCAN [llength $fabric_flops] fabric flops on chain $fabric_chain"
if {$chains < $needed} {
  error "SCAN $chains chains cannot hold [llength $core_flops] core flops at $chain_limit each"
}
if {[llength $fabric_flops] > $chain_limit} {
  error "SCAN one chain cannot hold [llength $fabric_flops] fabric flops"
}

# ORDER
# The core flops are cut into one strip of equal count per chain, west to east. A chain climbs the west half of
# its strip and comes down the east half, so both of its ends lie near the south edge.
set core_flops [lsort -integer -index 0 $core_flops]
set total [llength $core_flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $core_flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
  set half [expr {[llength $strip] / 2}]
  set up [lsort -integer -increasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  lappend orders [list [lindex $core_chains $chain 1] [concat $up $down]]
}
set fabric_flops [lsort -integer -index 1 [lsort -integer -index 0 $fabric_flops]]
lappend orders [list $fabric_chain $fabric_flops]

# A chain must not end on the first stage of a synchronizer, whose output would then reach a port directly.
# Such a flop swaps places with the nearest flop before it that is not one.
proc first_stage {member} {
  regexp {_sync\.stage1\y} [[lindex $member 2] getName]
}

set fixed {}
foreach order $orders {
  lassign $order index members
  set last [expr {[llength $members] - 1}]
  set other $last
  while {$other >= 0 && [first_stage [lindex $members $other]]} {
    incr other -1
  }
  if {$other < 0} {
    error "SCAN chain $index holds only synchronizer first stages"
  }
  if {$other != $last} {
    set end [lindex $members $last]
    lset members $last [lindex $members $other]
    lset members $other $end
    puts "SCAN chain $index no longer ends on [[lindex $end 2] getName]"
  }
  lappend fixed [list $index $members]
}

# STITCH
source flow/scan_chain.tcl
set record [open $build/scan_chains.txt w]
foreach order $fixed {
  lassign $order index members
  stitch_chain $index $members $record
}
close $record
puts "SCAN stitched [llength $fixed] chains"

save_stage 6_scan_stitch
