source flow/setup.tcl

# NETLIST
read_verilog $build/1_synth.v
link_design $design
read_sdc $::env(SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA
# The outline is sized for the routed tile: the scan swap adds each flop's SDFH difference, and growth covers the rest.
set cell_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_area [expr {$scan_area + [$scan getWidth] * [$scan getHeight] / double($dbu * $dbu) - $area}]
    incr flops
  }
}
set routed_area [expr {($cell_area + $scan_area) * (1.0 + $growth)}]
set core_area [expr {$routed_area / $utilization}]

# OUTLINE
set site [[[ord::get_db] findMaster INVx1_ASAP7_75t_L] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set rows [expr {int(ceil(sqrt($core_area / $aspect) / $row_height))}]
set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
puts [format "AREA synthesized %.1f um2, scan %.1f um2 for %d flops, routed estimate %.1f um2" $cell_area $scan_area $flops $routed_area]
puts [format "OUTLINE core %d rows x %d sites, %.3f x %.3f um" $rows $sites [expr {$sites * $site_width}] [expr {$rows * $row_height}]]
initialize_floorplan -rows $rows -sites $sites -core_space $core_margin -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
align_tracks

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# PINS
# Every signal pin is on the spine edge, and the clock is at its centre.
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
place_pin -pin_name clk -layer M5 -location [list $middle [expr {[$die yMin] / double($dbu)}]] -force_to_die_boundary
set closed {}
foreach edge {top bottom left right} {
  if {$edge ne $pin_edge} {
    lappend closed -exclude $edge:*
  }
}
place_pins -hor_layers M4 -ver_layers $pin_layers {*}$closed

save_stage 2_floorplan
