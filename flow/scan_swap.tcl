source flow/setup.tcl
load_stage 3_power_grid
set block [ord::get_db_block]

# SWAP
# Each DFFHQN becomes the SDFH of the same drive and name. Both have only QN, so the functional polarity stays.
# The masters differ in pin count, so the flop is made anew rather than swapped in place.
set enable [$block findNet $scan_enable]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    continue
  }
  set scan [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set flop [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${flop}_plain
  set twin [odb::dbInst_create $block $scan $flop]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "SCAN swapped $swapped flops"

# LEFTOVERS
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    puts "SCAN not swapped: [$inst getName] ([[$inst getMaster] getName])"
    incr plain
  }
}
puts "SCAN $plain flops left without scan"

save_stage 4_scan_swap
