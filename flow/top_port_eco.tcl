# PORT REGISTERS AND PORT BUFFERS ON THE ROUTED TOP
# Edits that the ECO stage makes on the routed top before its repair rounds, which then repair what the edits
# cost in setup and hold and route the touched nets. top-signoff-4 failed two port items on top-closure-4:
# - ahb_haddr[8] had lost its buffer to a setup repair; ports without a buffer get one again.
# - Port registers must stand within 35.45 ps of the registers' mean clock arrival at every corner. Behind the
#   tree stage's later-leaf buffers the fill capture registers stood up to 42 ps after it, and result_data[0] 38.
#   The fill capture registers go back to the leaves that fed those buffers: their port paths need no later
#   clock, and the hold buffers that it cost them, up to three delay cells a path, are taken out so that hold
#   repair pads them again for the earlier clock. A result group that still stands after the limit joins the
#   nearest other result group's buffer.
set ::port_eco_limit 30              ;# ps after the mean at SS on the router's extraction, 5 ps inside the limit
keep_port_buffers

proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene ss -digits 6 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text found early late]} {
    error "PORT ECO no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}
proc clock_loads {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set iterm
  }
}
proc sta_pin {iterm} {
  sta::find_pin "[string map {\\[ [ \\] ]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

set block [ord::get_db_block]
set mean [mean_clock_arrival clk ss]
set fill_buffers {}
set result_buffers {}
foreach inst [$block getInsts] {
  if {![string match late_capture* [$inst getName]]} {
    continue
  }
  set loads [clock_loads [[$inst findITerm Y] getNet]]
  set first [[lindex $loads 0] getInst]
  if {[string match u_fill.capture_* [$first getName]]} {
    lappend fill_buffers $inst
  } else {
    lappend result_buffers $inst
  }
}

# The result groups are measured before any edit.
set groups {}
foreach buffer $result_buffers {
  set net [[$buffer findITerm Y] getNet]
  set latest [tcl::mathfunc::max {*}[lmap iterm [clock_loads $net] {clock_arrival [sta_pin $iterm]}]]
  lappend groups [list $buffer $net [expr {$latest - $mean}]]
}

# FILL CAPTURE REGISTERS
set holds {}
set moved 0
foreach buffer $fill_buffers {
  set leaf [[$buffer findITerm A] getNet]
  set net [[$buffer findITerm Y] getNet]
  foreach iterm [clock_loads $net] {
    set flop [$iterm getInst]
    $iterm disconnect
    $iterm connect $leaf
    incr moved
    # The delay cells that hold repair put on the port path, each with this path as its only load.
    set d [[$flop findITerm D] getNet]
    while {[llength [$d getITerms]] == 2 && [$d getFirstOutput] ne "NULL"} {
      set cell [[$d getFirstOutput] getInst]
      if {![string match HB* [[$cell getMaster] getName]]} {
        break
      }
      lappend holds [$cell getName]
      set d [[$cell findITerm A] getNet]
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}
puts "PORT ECO $moved fill capture registers back on [llength $fill_buffers] leaves, [llength $holds] delay cells taken out"
if {[llength $holds]} {
  remove_buffers {*}$holds
}

# RESULT GROUPS
foreach group $groups {
  lassign $group buffer net after
  if {$after <= $::port_eco_limit} {
    puts [format "PORT ECO %s: result registers %.1f ps after the mean, kept" [$buffer getName] $after]
    continue
  }
  lassign [$buffer getLocation] bx by
  set best ""
  foreach other $groups {
    lassign $other other_buffer other_net other_after
    if {$other_buffer eq $buffer || $other_after > $::port_eco_limit} {
      continue
    }
    lassign [$other_buffer getLocation] ox oy
    set distance [expr {abs($ox - $bx) + abs($oy - $by)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other_net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "PORT ECO no result group within the limit for [$buffer getName]"
  }
  foreach iterm [clock_loads $net] {
    $iterm disconnect
    $iterm connect $best
  }
  puts [format "PORT ECO %s: result registers %.1f ps after the mean join %s" [$buffer getName] $after [$best getName]]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}
