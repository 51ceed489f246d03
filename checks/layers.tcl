if {![file exists $::env(CHECK_DB)]} {
  puts "FAIL no database $::env(CHECK_DB)"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# ROUTING LAYERS
proc layer {level} {
  return [[$::tech findRoutingLayer $level] getName]
}
set out [open $::env(CHECK_LAYERS) w]
puts $out "signal [layer [$block getMinRoutingLayer]] [layer [$block getMaxRoutingLayer]]"
puts $out "clock [layer [$block getMinLayerForClock]] [layer [$block getMaxLayerForClock]]"
close $out
