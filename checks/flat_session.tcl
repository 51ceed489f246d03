set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(CHECK_DESIGN)
set corners [string tolower $::env(CHECK_CORNERS)]
set report_path $::env(CHECK_REPORT)
set failures {}

# INPUTS
# Every file is checked first, so that a missing one fails the check instead of leaving nets unannotated.
set inputs [concat $::env(CHECK_NETLISTS) $::env(CHECK_SDC) $::env(CHECK_TOP_SPEF)]
if {$design ne "rtu_tile"} {
  lappend inputs $::env(CHECK_TILE_SPEF)
}
foreach input $inputs {
  if {![file readable $input]} {
    puts "FAIL no file $input"
    exit 1
  }
}

# LIBRARIES
# The session links from Liberty alone, so the tile's netlist, not its abstract, stands under each instance.
define_corners {*}$corners
foreach corner $corners {
  set upper [string toupper $corner]
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${upper}_nldm_2*.lib*]] {
    read_liberty -corner $corner $lib
  }
  foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_256x32} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# NETLISTS
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $design

# PARASITICS
# The files are read once for each corner, because a single read for all corners has left hold at FF a few ps
# off in other flows.
set tiles [get_cells -quiet * -filter "ref_name == rtu_tile"]
if {$design ne "rtu_tile" && ![llength $tiles]} {
  puts "FAIL $design holds no rtu_tile instance"
  exit 1
}
foreach corner $corners {
  foreach tile $tiles {
    read_spef -corner $corner -path [get_full_name $tile] $::env(CHECK_TILE_SPEF)
  }
  read_spef -corner $corner $::env(CHECK_TOP_SPEF)
}

# A driver without parasitics is allowed only where nothing loads it, such as an unused carry output. Any
# other one shows that a file belongs to another layout.
set listing [file rootname $report_path]_unannotated.txt
report_parasitic_annotation -report_unannotated > $listing
set unannotated {}
set listed [open $listing]
foreach line [split [read $listed] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net] || $net eq "NULL"} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    lappend unannotated $name
  }
}
close $listed
if {[llength $unannotated]} {
  puts "FAIL [llength $unannotated] loaded drivers have no parasitics, first [lindex $unannotated 0]"
  exit 1
}

# CONSTRAINTS
# The constraints run in the functional mode with the built tree's propagated latencies.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
