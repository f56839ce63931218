# Placement and routing views of a level, from its DEF

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

proc view_options {hidden} {
  set options {}
  foreach control $hidden {
    lappend options -display_option [list $control false]
  }
  return $options
}

set resolution $::env(PICTURE_RESOLUTION)
set supplies {Nets/Power Nets/Ground}

# Wires and fill are hidden in the placement view, so that the cells show
# between the macros.
save_image -resolution $resolution \
  {*}[view_options [linsert $supplies end {Shape Types/Routing/Segments} {Shape Types/Routing/Vias} {Instances/Physical/Fill cell}]] \
  $::env(PICTURE_PLACEMENT)

save_image -resolution $resolution {*}[view_options $supplies] $::env(PICTURE_ROUTING)
