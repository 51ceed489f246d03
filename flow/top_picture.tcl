set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach sram {fakeram7_256x256 fakeram_256x128 fakeram7_256x32} {
  read_lef $platform/lef/$sram.lef
}
read_lef $::env(TILE_LEF)
read_def $::env(PICTURE_DEF)

# The supply grid covers the spine's cells at this scale, so it is left out.
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
