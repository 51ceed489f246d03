# SDFH stores the complement of SI on QN, so a chain of odd length ends in an inverter and every chain
# gives out its scan_in value unchanged, delayed by its length.
proc stitch_chain {index members record} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set inverter [$db findMaster INVx2_ASAP7_75t_L]
  set buffer [$db findMaster BUFx2_ASAP7_75t_L]
  set input [$block findBTerm "scan_in\[$index\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $input connect $net
  }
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
