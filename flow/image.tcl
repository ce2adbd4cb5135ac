# Picture of a layout from its DEF, cells and macros without the power grid
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)
save_image -resolution 0.1 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE_OUT)
