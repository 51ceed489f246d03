source flow/setup.tcl
source flow/route_checks.tcl
source flow/port_buffers.tcl
set ::clock_tree_built 1
load_stage $::env(ECO_FROM)
set_max_fanout $max_fanout [current_design]
set_opt_config -keep_sizing_vt $keep_vt
if {[info exists ::env(REPAIR_SETTINGS)] && $::env(REPAIR_SETTINGS) ne ""} {
  source $::env(REPAIR_SETTINGS)
}
# The top carries a setup margin for the gap between the router's extraction and sign-off's.
if {![info exists setup_margin]} {
  set setup_margin 0
}
set block [ord::get_db_block]
# Reports are named after the stage's kind: eco, or what ECO_REPORTS gives.
set reports [expr {[info exists ::env(ECO_REPORTS)] ? $::env(ECO_REPORTS) : "eco"}]
set_extraction_rules_file $platform/rcx_patterns.rules

# PLACEMENT AND NETS BEFORE
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  return $pins
}

# ROUNDS
# Each round times the routed wires again, so a second round sees the first one's resizing and hold buffers.
for {set round 1} {$round <= $eco_rounds} {incr round} {
  extract_parasitics -for_timing
  set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "ECO round %d before: setup %.1f ps, hold %.1f ps" $round $setup_before $hold_before]
  if {$round > 1 && $setup_before >= $setup_margin && $hold_before >= $hold_margin} {
    break
  }
  set cells_before [cell_states]
  set pins_before [net_pins]
  set wired_before {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      lappend wired_before [$net getName]
    }
  }

  # EDITS
  # A stage may name a script of edits, made in its first round before the repair, which then runs in full.
  global_route -start_incremental
  if {$round == 1 && [info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
    source $::env(ECO_EDITS)
    extract_parasitics -for_timing
    set setup_before -inf
    set hold_before -inf
  }

  # REPAIR
  # Only ends that miss are repaired, with the margins of the earlier stages, so that a clean database comes back
  # unchanged.
  if {$setup_before < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {$hold_before < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
  }
  detailed_placement
  check_placement

  # TOUCHED NETS
  # A net is routed again when its pins changed, or when a cell on it was moved, resized or added.
  set moved {}
  dict for {name state} [cell_states] {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
      lappend moved [$block findInst $name]
    }
  }
  set touched {}
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name [$block findNet $name]
    }
  }
  # Repair also drops the wires of nets that it tried and then restored, with no change left on them.
  foreach name $wired_before {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL"} {
      dict set touched $name $net
    }
  }
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ECO [llength $moved] cells changed, [dict size $touched] nets touched, $destroyed wires removed"
  global_route -end_incremental

  # DETAILED ROUTE
  if {[dict size $touched] > 0} {
    detailed_route -output_drc $build/reports/${reports}_drc.rpt -bottom_routing_layer $route_bottom -top_routing_layer $route_top
  } else {
    detailed_route -check_only -output_drc $build/reports/${reports}_drc.rpt
  }
  write_route_result $build/reports/${reports}_result.rpt
}

# ROUTED REPORTS
extract_parasitics -for_timing
report_routed $reports
puts [format "ECO after: setup %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

save_stage $::env(ECO_TO)
