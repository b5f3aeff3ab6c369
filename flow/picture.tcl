# ---------------------------------------------------------------
# picture.tcl  Small layout picture for the README
# ---------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins, without wires and power grid
save_image -width 600 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE_PNG)
