set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram7_128x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(FLOW_DEF)

# cells and macros without the supply grid, taps and fill
save_image -resolution 0.5 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/*} false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(FLOW_IMAGE)
