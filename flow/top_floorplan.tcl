source flow/setup.tcl

# NETLIST
read_verilog $build/1_synth.v
link_design $design
read_sdc $::env(SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# AREA
# Utilization counts cells, SRAMs and tile outlines over the core. The cells are counted as routed: the scan
# swap adds each flop's SDFH difference, and growth covers the tree and repair buffers.
set cell_area 0.0
set scan_area 0.0
set sram_area 0.0
set tile_area 0.0
set flops 0
set unit_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq "rtu_tile"} {
    set tile_area [expr {$tile_area + $area}]
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_area [expr {$scan_area + [$scan getWidth] * [$scan getHeight] / double($dbu * $dbu) - $area}]
    incr flops
    dict incr unit_flops [lindex [split [$inst getName] .] 0]
  }
}
set routed_area [expr {($cell_area + $scan_area) * (1.0 + $growth)}]
set core_area [expr {($routed_area + $sram_area + $tile_area) / $utilization}]
puts [format "AREA cells %.1f um2, scan %.1f um2 for %d flops, routed estimate %.1f um2" $cell_area $scan_area $flops $routed_area]
puts [format "AREA SRAMs %.1f um2, tiles %.1f um2, core %.1f um2 at %.0f%%" $sram_area $tile_area $core_area [expr {100 * $utilization}]]
dict for {unit count} $unit_flops {
  puts "FLOPS $unit $count"
}

# OUTLINE
# The die is twice as wide as it is high. With the core margin m on every side, a core of height h and area A
# has the width A / h = 2 h + 2 m.
set site [[$db findMaster INVx1_ASAP7_75t_L] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set core_height [expr {(sqrt(4.0 * $core_margin ** 2 + 8.0 * $core_area) - 2.0 * $core_margin) / 4.0}]
set rows [expr {int(ceil($core_height / $row_height))}]
set die_height [expr {$rows * $row_height + 2 * $core_margin}]
set sites [expr {int(round((2.0 * $die_height - 2 * $core_margin) / $site_width))}]
initialize_floorplan -rows $rows -sites $sites -core_space $core_margin -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
align_tracks
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}] \
  core_left core_bottom core_right core_top
puts [format "OUTLINE die %.3f x %.3f um, core %d rows x %d sites, %.3f x %.3f um" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $rows $sites \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]

# MACROS
proc snap {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc macros_of {master prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string first $prefix [$inst getName]] == 0} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {![llength $found]} {
    error "MACRO no $master in $prefix"
  }
  return [lmap pair [lsort -index 0 $found] {lindex $pair 1}]
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "MACRO %s %s at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}

# TILES
# Column k holds u_tile(2k) in the north row and u_tile(2k+1) in the south row, so that the two feeders of the
# column serve the tiles above and below them. The rows sit against the core's east edge, and the west end
# takes the width that is left, since it holds the widest SRAMs.
set tile_master [$db findMaster rtu_tile]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set row_span [expr {4 * $tile_width + 3 * $channel}]
set west_end [expr {$core_right - $core_left - $row_span}]
if {$west_end < 0} {
  error "OUTLINE four tiles and their channels need [format %.3f $row_span] um of core width"
}
set north_y [expr {$core_bottom + [snap [expr {$core_top - $core_bottom - $tile_height}] $row_height]}]
set south_y $core_bottom
set spine_bottom [expr {$south_y + $tile_height}]
set spine_top $north_y
for {set column 0} {$column < 4} {incr column} {
  set x [snap [expr {$core_right - $row_span + $column * ($tile_width + $channel)}] $tile_grid]
  if {$x < $core_left} {
    set x [expr {$x + $tile_grid}]
  }
  set column_left($column) $x
  put_macro [macros_of rtu_tile u_tile[expr {2 * $column}]] $x $north_y R0
  put_macro [macros_of rtu_tile u_tile[expr {2 * $column + 1}]] $x $south_y MX
}
for {set column 0} {$column < 3} {incr column} {
  set gap [expr {$column_left([expr {$column + 1}]) - $column_left($column) - $tile_width}]
  puts [format "CHANNEL %d %.3f um" $column $gap]
  if {$gap > 12.0} {
    error "CHANNEL $column is wider than 12 um"
  }
}
puts [format "SPINE %.3f um high from %.3f to %.3f, west end %.3f um" \
  [expr {$spine_top - $spine_bottom}] $spine_bottom $spine_top $west_end]

# SRAMS
# Every SRAM has its pins on its left edge, so an R0 macro faces west and an MY macro east. The row is centred
# in the spine, with the pair queues stacked in its height.
set ray_store [macros_of fakeram7_256x256 u_ray_in.]
set setup_store [macros_of fakeram7_256x256 u_setup.]
set queues [macros_of fakeram7_256x32 u_pair_queue.]
set alpha_queue [macros_of fakeram_256x128 u_alpha.]
set wide [expr {[[$ray_store getMaster] getWidth] / double($dbu)}]
set narrow [expr {[[[lindex $queues 0] getMaster] getWidth] / double($dbu)}]
set queue_height [expr {[[[lindex $queues 0] getMaster] getHeight] / double($dbu)}]
set bank_width [expr {[[$alpha_queue getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[$ray_store getMaster] getHeight] / double($dbu)}]
set sram_y [snap [expr {($spine_bottom + $spine_top - $sram_height) / 2.0}] $sram_grid]
puts [format "SPINE logic bands %.3f um below and %.3f um above the SRAM row" \
  [expr {$sram_y - $spine_bottom}] [expr {$spine_top - $sram_y - $sram_height}]]

# West end: the ray store faces the ray port, the setup store faces the setup unit's write and read registers
# east of it, and the pair queues face the same gap.
set x [snap [expr {$core_left + $sram_gap}] $site_width]
put_macro $ray_store $x $sram_y R0
set x [snap [expr {$x + $wide + $sram_pitch}] $site_width]
put_macro $setup_store $x $sram_y MY
set x [snap [expr {$x + $wide + $sram_gap}] $site_width]
# The upper queue stands clear of the lower one, on the next grid step above a pitch. Where the two abutted, the
# router could not reach the corner pins without a spacing violation.
put_macro [lindex $queues 0] $x [expr {$sram_y + ceil(($queue_height + $sram_pitch) / $sram_grid) * $sram_grid}] R0
put_macro [lindex $queues 1] $x $sram_y R0
set west_limit [expr {$x + $narrow + $sram_gap}]

# East end: the alpha queue faces the shader and result ports.
set x [snap [expr {$core_right - $sram_gap - $bank_width}] $site_width]
put_macro $alpha_queue $x $sram_y MY
set east_limit [expr {$x - $sram_gap}]

# Columns: the two leaf banks of a column stand back to back, the north feeder's bank facing west and the south
# feeder's bank facing east. The four pairs are spread evenly between the two ends and then drawn under their
# own tiles, with room for logic on both pin edges.
set pair_width [expr {2 * $bank_width + $sram_pitch}]
set previous_right [expr {$west_limit - $sram_gap}]
for {set column 0} {$column < 4} {incr column} {
  set centre [expr {$west_limit + ($east_limit - $west_limit) * (2 * $column + 1) / 8.0}]
  set centre [expr {max($centre, $column_left($column) + $pair_width / 2.0)}]
  set centre [expr {min($centre, $column_left($column) + $tile_width - $pair_width / 2.0)}]
  set x [snap [expr {$centre - $pair_width / 2.0}] $site_width]
  if {$x < $previous_right + $sram_gap || $x + $pair_width > $east_limit} {
    error "MACRO the leaf banks of column $column leave no room for logic beside them"
  }
  set previous_right [expr {$x + $pair_width}]
  put_macro [macros_of fakeram_256x128 u_feeder[expr {2 * $column}].] $x $sram_y R0
  put_macro [macros_of fakeram_256x128 u_feeder[expr {2 * $column + 1}].] \
    [snap [expr {$x + $bank_width + $sram_pitch}] $site_width] $sram_y MY
}

# TAPS
# The side halos take every row out of the channels, and the blockages keep out what a snapped channel leaves.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 2.0
for {set column 0} {$column < 3} {incr column} {
  set left [expr {$column_left($column) + $tile_width}]
  set right $column_left([expr {$column + 1}])
  create_blockage -region [list $left $south_y $right $spine_bottom]
  create_blockage -region [list $left $north_y $right $core_top]
}

# PINS
# Each interface takes the edge that faces its partner. The fill bus crosses the north tiles and the AHB bus the
# south tiles on M7, which the tiles leave free, and clk enters at the middle of the south edge.
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
place_pin -pin_name clk -layer M7 -location [list $middle [expr {[$die yMin] / double($dbu)}]] -force_to_die_boundary
set_io_pin_constraint -pin_names {ray_* pair_*} -region left:$spine_bottom-$spine_top
set_io_pin_constraint -pin_names {shader_* result_*} -region right:$spine_bottom-$spine_top
set_io_pin_constraint -pin_names {fill_*} \
  -region top:[expr {$middle - $fill_span / 2}]-[expr {$middle + $fill_span / 2}]
set_io_pin_constraint -pin_names {ahb_* hclk hresetn} \
  -region bottom:[expr {$middle - $bus_span / 2}]-[expr {$middle + $bus_span / 2}]
set_io_pin_constraint -pin_names {rst_n test_mode scan_en scan_in* scan_out*} -region bottom:*
place_pins -hor_layers $hor_pin_layers -ver_layers $ver_pin_layers

# UTILIZATION
set used [expr {$cell_area + $scan_area + $sram_area + $tile_area}]
set core_box [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "UTILIZATION %.1f%% with the scan netlist, %.1f%% with growth (core %.1f um2)" \
  [expr {100 * $used / $core_box}] [expr {100 * ($used - $cell_area - $scan_area + $routed_area) / $core_box}] $core_box]

save_stage 2_floorplan
