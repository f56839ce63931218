# Layout picture of a level, from its DEF

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply straps hidden, as they cover the cells and signal wires
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE_PNG)
