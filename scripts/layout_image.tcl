set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(LAYOUT_MACRO_LEF) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells and macros, without supply or signal wires. A picture of a few hundred kilobytes serves.
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(IMAGE_PNG)
