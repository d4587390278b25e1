# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach sram {fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_lef $platform/lef/$sram.lef
}
read_def $::env(PICTURE_DEF)

# Show cells, SRAMs and pins without the supply wiring and the rows
# Take a coarser scale for small pictures (um per pixel)
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Blockages/Routing false} \
  $::env(PICTURE_PNG)
