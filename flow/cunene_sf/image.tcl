# Picture of the placed top from its DEF, with the supply nets hidden so that the cells show
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)
save_image -resolution 0.1 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_OUT)
