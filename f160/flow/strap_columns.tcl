# ---------------------------------------------------------------
# strap_columns.tcl  Lower cell density under the TopMetal1 straps
# ---------------------------------------------------------------
# Sourced ahead of global placement. The via stacks from each
# TopMetal1 strap down to the rails take Metal2 tracks along the strap,
# so a global-routing cell under a strap keeps 7 of the 17 vertical
# Metal2 tracks of one beside it. In the first layouts seven of the
# eight edges that overflowed lay under a strap. A partial placement
# blockage over each strap holds the cell density there to the share of
# tracks left.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set tech_layer [[ord::get_db_tech] findLayer TopMetal1]

set density 40
set columns 0
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $tech_layer} {
        continue
      }
      if {[$wire getDY] < [$wire getDX]} {
        continue
      }
      set x0 [expr {max([$wire xMin], [$core xMin])}]
      set x1 [expr {min([$wire xMax], [$core xMax])}]
      set y0 [expr {max([$wire yMin], [$core yMin])}]
      set y1 [expr {min([$wire yMax], [$core yMax])}]
      if {$x1 <= $x0 || $y1 <= $y0} {
        continue
      }
      set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
      $blockage setMaxDensity $density
      incr columns
    }
  }
}
puts [format "Strap columns: %d TopMetal1 strap shapes held to %d%% cell density" $columns $density]
