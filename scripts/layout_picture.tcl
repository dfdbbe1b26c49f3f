set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_32x46 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# placement, macros and the M5/M6 grid; signal routing hidden
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Layers/* false} \
  -display_option {Layers/M5 true} \
  -display_option {Layers/M6 true} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Instances/Physical/* false} \
  $::env(IMAGE_FILE)
