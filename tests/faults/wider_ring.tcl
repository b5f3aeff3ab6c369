# ---------------------------------------------------------------
# wider_ring.tcl  Placed layout with a pin ring two sites wider
# ---------------------------------------------------------------

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]
set grow  [expr {2 * [[lindex [$block getRows] 0] getSpacing]}]

# Die grown on every side, core unchanged
$die set_xlo [expr {[$die xMin] - $grow}]
$die set_ylo [expr {[$die yMin] - $grow}]
$die set_xhi [expr {[$die xMax] + $grow}]
$die set_yhi [expr {[$die yMax] + $grow}]
$block setDieArea $die

write_def $::env(BAD_DEF)
