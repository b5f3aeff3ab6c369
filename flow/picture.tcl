# ---------------------------------------------------------------
# picture.tcl  Small layout picture for the README
# ---------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The image spans the die exactly, so that marks can be placed on it
# from die coordinates
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDefUnits]
set area  [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
                [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Cells, macros and pins, without wires and power grid
save_image -width 600 -area $area \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE_PNG)
