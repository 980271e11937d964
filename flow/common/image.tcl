source $::env(LAYOUT_SETTINGS)

foreach lef $lef_files {
  read_lef $lef
}
read_def [file join $build $::env(IMAGE_STAGE).def]

# supply wires hidden, so that the cells show
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file join $build $::env(IMAGE_NAME)]
