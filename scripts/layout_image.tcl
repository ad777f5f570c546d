source [file join [file dirname [info script]] layout_common.tcl]
read_layout $::env(PLATFORM_DIR) $::env(LAYOUT_MACRO_LEF) $::env(IMAGE_DEF)

# Cells and macros, without supply or signal wires. A picture of a few hundred kilobytes serves.
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(IMAGE_PNG)
