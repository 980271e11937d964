source $::env(LAYOUT_SETTINGS)

foreach lef $lef_files {
  read_lef $lef
}
read_def [file join $build $::env(IMAGE_STAGE).def]

# supply wires hidden, so that the cells show
set width 1200
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file join $build $::env(IMAGE_NAME)]
